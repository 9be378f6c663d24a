#!/usr/bin/env python3
"""Setup, hold and slew of the nets that the metal-only change touched, before and
after, from each layout's sign-off parasitics: setup and slew at the slow corner,
hold at the fast one. Prints one table row a net."""

import argparse
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MACROS = ["512x32", "256x32", "256x16", "64x64"]


def nets_of(patch):
    nets = []
    for line in open(patch):
        if line.startswith("#"):
            continue
        names = re.findall(r"\{([^}]*)\}", line)
        if names and names[-1] not in nets:
            nets.append(names[-1])
    return nets


def run(layout, parasitics, corner, sdc, nets_file, out, log):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
    memories = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram")
    library = CORNERS[corner]
    memory_corner = "fast_1p32V_m55C" if corner == "fast" else CORNERS[corner]
    environment = dict(os.environ)
    environment.update({
        "PLATFORM_DIR": platform,
        "OWN_MACRO_LEFS": " ".join(f"{memories}/lef/RM_IHPSG13_1P_{m}_c2_bm_bist.lef" for m in MACROS),
        "OWN_LIBS": " ".join([f"{platform}/lib/sg13g2_stdcell_{library}.lib"]
                             + [f"{memories}/lib/RM_IHPSG13_1P_{m}_c2_bm_bist_{memory_corner}.lib" for m in MACROS]),
        "OWN_DEF": layout,
        "OWN_SDC": sdc,
        "OWN_SPEF": os.path.join(parasitics, CORNERS[corner] + ".spef"),
        "MECO_NETS": nets_file,
        "MECO_TIMING_OUT": out,
    })
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/meco_timing.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(out):
        print(f"meco_timing: FAIL {layout} at {corner}, see {log}")
        sys.exit(1)
    table = {}
    for line in open(out).read().splitlines()[1:]:
        name, setup, hold, slew = line.split("\t")
        table[name] = (setup, hold, slew)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--layout", action="append", required=True, help="NAME=DEF,PARASITICS_FOLDER")
    parser.add_argument("--sdc", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    nets = nets_of(arguments.patch)
    nets_file = os.path.join(arguments.work, "nets.txt")
    open(nets_file, "w").write("\n".join(nets) + "\n")

    results = {}
    for entry in arguments.layout:
        name, paths = entry.split("=", 1)
        layout, parasitics = paths.split(",")
        for corner in CORNERS:
            out = os.path.join(arguments.work, f"{name}_{corner}.tsv")
            results[(name, corner)] = run(layout, parasitics, corner, arguments.sdc, nets_file, out,
                                          os.path.join(arguments.work, f"{name}_{corner}.log"))

    names = [entry.split("=", 1)[0] for entry in arguments.layout]
    print("meco_timing: net, then for " + " and ".join(names) + ": setup (slow), hold (fast), slew (slow) in ns")
    worst_slew = 0.0
    for net in nets:
        row = [net]
        for name in names:
            setup = results[(name, "slow")].get(net, ("absent",) * 3)[0]
            slew = results[(name, "slow")].get(net, ("absent",) * 3)[2]
            hold = results[(name, "fast")].get(net, ("absent",) * 3)[1]
            row += [setup, hold, slew]
            if slew not in ("absent", "untimed"):
                worst_slew = max(worst_slew, float(slew))
        print("meco_timing: " + "  ".join(row))
    print(f"meco_timing: worst slew on a touched net {worst_slew:.3f} ns (limit 0.9)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy of a DEF without one spare island, for the spare check's fault run."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    parser.add_argument("--island", required=True, help="two-digit number of the island to take out")
    arguments = parser.parse_args()

    prefix = f"spare_{int(arguments.island):02d}_"
    component = re.compile(rf"^\s*- {prefix}\w+ ")
    reference = re.compile(rf" \( {prefix}\w+ \S+ \)")

    dropped = 0
    with open(arguments.def_file) as text:
        for line in text:
            if line.startswith("END COMPONENTS"):
                break
            dropped += bool(component.match(line))
    if not dropped:
        print(f"spares_fault: no components named {prefix}* in {arguments.def_file}")
        return 1

    # component statements are one line each in the flow's DEF
    section = None
    references = 0
    with open(arguments.def_file) as text, open(arguments.out_file, "w") as out:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
                line = f"COMPONENTS {int(words[1]) - dropped} ;\n"
            elif words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and component.match(line):
                if not line.rstrip().endswith(";"):
                    print(f"spares_fault: {words[1]} spans lines, which this copy does not handle")
                    return 1
                continue
            elif section == "NETS" and prefix in line:
                line, count = reference.subn("", line)
                references += count
            out.write(line)
    print(f"spares_fault: {arguments.out_file} without {prefix}*, {dropped} components "
          f"and {references} net references")
    return 0


if __name__ == "__main__":
    sys.exit(main())

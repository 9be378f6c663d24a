# Each input port's buffer stands at its pin. Placement puts the buffer near the
# loads, which left scan_in[1]'s port net 1,161 um long on release 1.1's layout.
# A timing model takes a port net's wire as pin capacitance alone, so the model
# then read hold at that port 27.8 ps better than flat timing, over the 20 ps that
# the models are held to. With the buffer at the pin the port net is a stub, and
# the long wire lies behind the buffer, inside the block, where repair sizes its
# driver. Runs after the placement's repair, before detailed placement.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
# how far from the pin a buffer may stand before it is moved, and its distance
# from the core's edge once moved
set near [expr {30 * $dbu}]
set inset [expr {3 * $dbu}]
set moved 0
set longest 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance <= $near} continue
    set longest [expr {max($longest, $distance)}]
    # the nearest point inside the core, a little in from its edge
    set nx [expr {min(max($px, [$core xMin] + $inset), [$core xMax] - $inset - [[$inst getMaster] getWidth])}]
    set ny [expr {min(max($py, [$core yMin] + $inset), [$core yMax] - $inset - [[$inst getMaster] getHeight])}]
    $inst setLocation $nx $ny
    incr moved
}
puts [format "port_buffers: %d input buffers moved to their pins, the farthest from %.1f um" \
    $moved [expr {double($longest) / $dbu}]]

# Constraints of one revision and mode, written out with every value resolved

set name $::env(VIEWS_NAME)
set out $::env(VIEWS_OUT)
set mode $::env(VIEWS_MODE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_def $::env(VIEWS_DEF)
foreach corner {slow fast} {
    read_spef -corner $corner $out/${name}_$corner.spef
}

# The port budgets count from the mean clock arrival at the port registers of
# this layout, so the constraints are read as the sign-off reads them.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
write_sdc $::env(VIEWS_WORK)/${name}_$mode.written.sdc

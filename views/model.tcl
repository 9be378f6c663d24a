# Liberty timing model of one revision, mode and corner

set name $::env(VIEWS_NAME)
set out $::env(VIEWS_OUT)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# Only this corner's libraries are loaded. With both, the fast model takes the
# slow corner's clock-to-output times.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(VIEWS_DEF)
read_spef $out/${name}_$corner.spef

read_sdc $::env(VIEWS_WORK)/${name}_${mode}_model.sdc
write_timing_model -library_name ${name}_${mode}_$corner $out/${name}_${mode}_$corner.lib

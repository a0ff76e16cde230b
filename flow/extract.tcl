# parasitics of a routed checkpoint, extracted with the platform's rules and written as
# EXTRACT_FROM.spef beside it; the database itself is not saved, since extraction drops the
# router's patches from it
source flow/open.tcl
read_db $out/$::env(EXTRACT_FROM).odb
source flow/plain_names.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(EXTRACT_FROM).spef

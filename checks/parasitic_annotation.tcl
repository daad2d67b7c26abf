# Extracted parasitics of a final database, net by net
# Extracts the database with the kit's rules, reads the SPEF back and lists the drivers whose nets carry no
# parasitics or only part of them. The session prints one closing line:
#   parasitics: N drivers without parasitics, M with partial parasitics
# and stops with an error where a net's parasitics are partial or the report can't be read.

source flow/config.tcl
set_thread_count $threads
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(PARASITIC_DB)
set out $::env(PARASITIC_OUT)
file mkdir $out
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/nominal.spef
read_spef $out/nominal.spef
report_parasitic_annotation -report_unannotated > $out/annotation.txt

set none ""
set partial ""
set in [open $out/annotation.txt]
while {[gets $in line] >= 0} {
    regexp {^Found (\d+) unannotated drivers} $line -> none
    regexp {^Found (\d+) partially unannotated drivers} $line -> partial
}
close $in
if {$none eq "" || $partial eq ""} {
    error "parasitics: $out/annotation.txt has no count of unannotated or partially unannotated drivers"
}
puts "parasitics: $none drivers without parasitics, $partial with partial parasitics"
if {$partial > 0} {
    error "parasitics: $partial nets have partial parasitics (see $out/annotation.txt)"
}

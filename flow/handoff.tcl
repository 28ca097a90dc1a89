# Hand-off views of the routed block, one corner a session (PSA_CORNER slow
# or fast), written into PSA_HANDOFF. The slow session also writes the LEF
# abstract and the netlist.
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
set corner $::env(PSA_CORNER)
set tag [dict get {slow SS fast FF} $corner]
foreach library [glob $platform/asap7sc7p5t_*_LVT_${tag}_*.lib* $platform/asap7sc7p5t_*_SLVT_${tag}_*.lib*] {
  read_liberty $library
}
read_liberty $platform/fakeram_256x64.lib
read_liberty $platform/fakeregfile_128x64.lib
read_db $::env(PSA_ODB)
read_spef $::env(PSA_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PSA_SDC)

# The chip level gives the ports their drivers. With the SDC's driving cell
# left in, every arc of the model would carry its delay.
set_drive 0 [all_inputs]

set out $::env(PSA_HANDOFF)
write_timing_model -library_name painter_psa_$corner $out/painter_psa_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/painter_psa.lef
  write_verilog $out/painter_psa.v
}

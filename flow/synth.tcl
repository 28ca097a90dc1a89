# Synthesis: ORFS's synth.tcl, run with its ABC speed script changed in one
# option, the mapper's delay relaxation.
#
# The speed script (scripts/abc_speed.script of the flow) ends its
# restructuring rounds with &nf, which maps for the least depth and then
# recovers area only where a path stays within the depth of the block's
# deepest path (each earlier &nf is discarded by the &st after it). With no
# target, that bound follows whichever path the restructuring leaves deepest,
# so a small change anywhere re-maps the whole flat block. Release 1.5's
# mends, about 8 um2 of logic, left the deepest path one level shallower than
# release 1.4.1's (13 against 14 levels), and logic that did not change, the
# accumulator array most, took about 120 um2 more cells to stay within it.
# With -R 10 the bound is the deepest path's depth and 10% more, one level at
# the block's 13 or 14, so paths other than the deepest are mapped for area.
#
# The script that ABC runs is written here from the flow's own at each run,
# so that it differs from it in that option alone.

if { $::env(ABC_AREA) } {
  error "flow/synth.tcl changes the ABC speed script, and ABC_AREA selects the area script"
}

set psa_flow_abc_script $::env(SCRIPTS_DIR)/abc_speed.script
set psa_abc_script $::env(OBJECTS_DIR)/abc_speed_psa.script

set psa_in [open $psa_flow_abc_script r]
set psa_text [read $psa_in]
close $psa_in
set psa_maps [regsub -all -line {^&nf$} $psa_text {\&nf -R 10} psa_text]
if { $psa_maps == 0 } {
  error "no '&nf' line in $psa_flow_abc_script"
}
file mkdir $::env(OBJECTS_DIR)
set psa_out [open $psa_abc_script w]
puts -nonewline $psa_out $psa_text
close $psa_out
puts "flow/synth.tcl: $psa_abc_script is $psa_flow_abc_script with -R 10 on $psa_maps &nf lines"

# synth_preamble.tcl picks the script into ::abc_script; the trace puts the
# project's in its place before the preamble builds ABC's arguments from it.
proc psa_use_abc_script { args } {
  set ::abc_script $::psa_abc_script
}
trace add variable ::abc_script write psa_use_abc_script

source $::env(SCRIPTS_DIR)/synth.tcl

if { [lsearch -exact $::abc_args $psa_abc_script] < 0 } {
  error "ABC did not run $psa_abc_script"
}

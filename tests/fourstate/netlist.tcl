# Word-level Verilog of the RTL for Icarus, which cannot read the packed array parameters, the
# constant functions over packed arrays and the struct assignment patterns in rtl/.
set root [pwd]
set netlist $::env(MWD_NETLIST)
set rtl_dir $root/rtl
if {[info exists ::env(MWD_RTL)]} {
  set rtl_dir [file normalize $::env(MWD_RTL)]
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# cells and macros as black boxes
yosys read_liberty -lib $lib_dir/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz

set macros {fakeram_256x64 fakeram7_256x32 fakeram7_64x28}
set sources [list $rtl_dir/mwd_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {[file tail $file] ne "mwd_pkg.sv"} {
    lappend sources $file
  }
}
set blackboxes {}
foreach macro $macros {
  lappend sources $root/tb/macros/$macro.sv
  lappend blackboxes --blackboxed-module $macro
}

yosys read_slang -j 2 --keep-hierarchy --ignore-assertions --top mwd {*}$blackboxes {*}$sources

# processes to cells, with no optimisation that could hide an X
yosys proc
yosys bwmuxmap
yosys demuxmap

# write_verilog turns every $bmux into a full mux tree. The lane selects of the mirror transmitter
# then grow to about 80,000 assigns and Icarus needs minutes to compile them, so each $bmux goes
# out as one indexed part-select, which returns X out of range as the RTL does.
yosys techmap -map $root/tests/fourstate/bmux_shiftx.v t:\$bmux
yosys opt_clean -purge

yosys write_verilog -noattr $netlist.body
set body [open $netlist.body r]
set out [open $netlist w]
puts $out "// Written by tests/fourstate/netlist.tcl from $rtl_dir, for tests/fourstate only"
fcopy $body $out
close $body
close $out
file delete $netlist.body

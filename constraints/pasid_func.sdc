# ============================================================================
# pasid_func.sdc: functional-mode constraints of the pasid block
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period  888.9 -waveform {0  444.45} [get_ports core_clk]

# hif_clk comes from the core PLL and rises on every second core_clk edge, so
# both start at 0 and every path between them is timed as written.
create_clock -name hif_clk  -period 1777.8 -waveform {0  888.9}  [get_ports hif_clk]

create_clock -name prq_clk  -period 2000   -waveform {0 1000}    [get_ports prq_clk]
create_clock -name reg_clk  -period 5000   -waveform {0 2500}    [get_ports reg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan_mode low, so each clock select passes its own
# functional clock and scan_clk reaches no register.
set_case_analysis 0 [get_ports scan_mode]

# The tester drives scan_clk only while shifting and holds it low otherwise.
set_case_analysis 0 [get_ports scan_clk]

# scan_en is low in functional mode, so every scan flip-flop loads D and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% either way.
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# intake
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 355 [get_ports -filter "direction == input"  intake_*]
set_input_delay  {*}$outside -min   0 [get_ports -filter "direction == input"  intake_*]
set_output_delay {*}$outside -max 355 [get_ports -filter "direction == output" intake_*]
set_output_delay {*}$outside -min   0 [get_ports -filter "direction == output" intake_*]

# host port
set outside [at_mean_arrival hif_clk]
set_input_delay  {*}$outside -max 890 [get_ports -filter "direction == input"  host_*]
set_input_delay  {*}$outside -min   0 [get_ports -filter "direction == input"  host_*]
set_output_delay {*}$outside -max 890 [get_ports -filter "direction == output" host_*]
set_output_delay {*}$outside -min   0 [get_ports -filter "direction == output" host_*]

# page-request port
set outside [at_mean_arrival prq_clk]
set_input_delay  {*}$outside -max 900 [get_ports -filter "direction == input"  page_*]
set_input_delay  {*}$outside -min   0 [get_ports -filter "direction == input"  page_*]
set_output_delay {*}$outside -max 900 [get_ports -filter "direction == output" page_*]
set_output_delay {*}$outside -min   0 [get_ports -filter "direction == output" page_*]

# register port
set outside [at_mean_arrival reg_clk]
set_input_delay  {*}$outside -max 2500 [get_ports csr_req]
set_input_delay  {*}$outside -min    0 [get_ports csr_req]
set_output_delay {*}$outside -max 2500 [get_ports -filter "direction == output" csr_*]
set_output_delay {*}$outside -min    0 [get_ports -filter "direction == output" csr_*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n hif_rst_n prq_rst_n reg_rst_n}]

# Each reset port is asynchronous and feeds the clear of its own reset
# synchronizer. Assertion is bounded to one core period so that every stage
# clears within the same cycle.
set_max_delay 888.9 -ignore_clock_latency -from $reset_ports

# Release passes the synchronizer's two stages before any logic sees it, so
# removal at the first stage needs no check.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Page requests and responses cross between core_clk and prq_clk in two-clock
# SRAM queues. Only Gray pointers and reset status bits cross, each into a
# two-flop synchronizer, so the paths need a bound on skew, not a capture edge.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks prq_clk]
# Same queues, prq_clk side back to core_clk.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks prq_clk] -to [get_clocks core_clk]

# The two clocks are unrelated, so no edge pair defines a hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks prq_clk]
# Same, prq_clk to core_clk.
set_false_path -hold -from [get_clocks prq_clk] -to [get_clocks core_clk]

# The register handshake crosses between reg_clk and core_clk through
# two-flop synchronizers, with address, write data and read data held stable
# until the other side acknowledges. One core period bounds their skew.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same handshake, core_clk back to reg_clk.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The two clocks are unrelated, so no edge pair defines a hold check.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same, core_clk to reg_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The host holds csr_write, csr_addr and csr_wdata while csr_req is high, and
# core samples them only after the request has passed its synchronizer. They
# go to core_clk registers alone, so they are bounded like a crossing.
set held_ports [get_ports {csr_write csr_addr[*] csr_wdata[*]}]
set_max_delay 888.9 -ignore_clock_latency -from $held_ports

# Same held fields: they change only while no access is in progress.
set_false_path -hold -from $held_ports

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester holds scan_in low outside shift mode, and with scan_en low no
# scan flip-flop loads it.
set_case_analysis 0 [get_ports scan_in*]

# scan_out shows the last flip-flop of each chain, which the top reads only
# while shifting. It is bounded like an asynchronous output so that no path
# from a chain end is left untimed.
set_max_delay 888.9 -ignore_clock_latency -to [get_ports scan_out*]

# Same chain ends: the top samples scan_out on no functional edge.
set_false_path -hold -to [get_ports scan_out*]

# The scan flip-flop's SI pin has an unconditional setup and hold arc beside
# the arcs qualified by SE, so the timer checks SI in this mode too, across
# clocks at every lockup latch. With scan_en held at 0 above, SE is a constant
# 0 at every scan flip-flop and its own mux passes D alone, so nothing that
# reaches SI is captured in this mode. A lockup latch drives only SI, so its
# input is not observed either. The paths keep a bound like a crossing, and
# lose their hold check. Shift mode times both.
set scan_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SI"]
set lockup_inputs [get_pins -quiet scan_lockup_*/D]
if {[llength $scan_inputs]} {
  set_max_delay 888.9 -ignore_clock_latency -to [concat $scan_inputs $lockup_inputs]
}

# Same scan inputs: no functional edge captures them. The case analysis rests
# on scan_en staying 0, which the testbench asserts in every functional run
# (tb/pasid_tb.sv, scan enable check).
if {[llength $scan_inputs]} {
  set_false_path -hold -to [concat $scan_inputs $lockup_inputs]
}

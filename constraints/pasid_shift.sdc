# ============================================================================
# pasid_shift.sdc: scan-shift constraints of the pasid block
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds scan_mode high, so all four clock selects pass scan_clk and
# the functional clock ports reach no register.
set_case_analysis 1 [get_ports scan_mode]

# The functional clocks are stopped at their sources while the chains shift.
set_case_analysis 0 [get_ports {core_clk hif_clk prq_clk reg_clk}]

# scan_en is high while shifting, so every scan flip-flop loads its scan input
# and every clock gate is open. It is held at 1 on the SE pins of the scan
# flip-flops, not on the port: the clock gates' SE pins stay free. Held at 1
# there, it would make true the condition of the gates' CLK to GCLK arcs
# that carry only the falling edge, the timer would then disable the plain
# arcs beside them, and no rising scan_clk edge would reach a register
# behind a gate. Free, it is timed from the port to each gate against the
# tester's budget below. Before the flip-flops are swapped for scan
# flip-flops there are no such pins, and nothing is held.
set scan_enable_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
if {[llength $scan_enable_pins]} {
  set_case_analysis 1 $scan_enable_pins
}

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

set outside [at_mean_arrival scan_clk]

# scan enable, which reaches the clock gates
set_input_delay  {*}$outside -max 3000 [get_ports scan_en]
set_input_delay  {*}$outside -min    0 [get_ports scan_en]

# chains
set_input_delay  {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay  {*}$outside -min    0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min    0 [get_ports scan_out*]

# functional ports, at the tester's timing
set data_inputs  [get_ports -filter "direction == input"  {intake_* host_* page_* csr_*}]
set data_outputs [get_ports -filter "direction == output" {intake_* host_* page_* csr_*}]
set_input_delay  {*}$outside -max 3000 $data_inputs
set_input_delay  {*}$outside -min    0 $data_inputs
set_output_delay {*}$outside -max 3000 $data_outputs
set_output_delay {*}$outside -min    0 $data_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n hif_rst_n prq_rst_n reg_rst_n}]

# scan_mode holds every synchronizer clear off, so the reset ports reach no
# register while shifting. They keep the functional bound of one core period.
set_max_delay 888.9 -ignore_clock_latency -from $reset_ports

# Release passes the synchronizer's two stages before any logic sees it, so
# removal at the first stage needs no check.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Functional data inputs
# ----------------------------------------------------------------------------

# The D pin of the scan flip-flop has an unconditional setup and hold arc
# beside the arcs qualified by SE. With SE held at 1 above, it is a
# constant 1 at every scan flip-flop and its own mux passes SI alone, so
# nothing that reaches D is captured while the chains shift. Without this the
# functional paths between domains, whose trees differ on scan_clk, read as
# hold misses. The scan shift simulation (make check-scan) fails if any net
# on an SE pin drops while the chains shift.
set flop_data_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "lib_pin_name == D"]
if {[llength $flop_data_pins]} {
  set_false_path -to $flop_data_pins
}

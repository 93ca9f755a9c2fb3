# Times in ps, loads in fF. The mode files set sdc_mode to func or shift.
# Left unset, scan_en stays free, so that placement and repair see the
# functional and the shift paths together. The hand-off timing views use
# abstract, which is func without the input drivers.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set shift [expr {$sdc_mode eq "shift"}]

# clk
set clk_period [expr {$shift ? 10000.0 : 941.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
set ring_period 10000.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan enable
if {$sdc_mode in {func abstract}} {
    # scan_en is held low in functional operation
    set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
    # scan_en is held high while the chains shift. The constant goes on the
    # scan flops' SE pins, which with the clock gates' SE pins are all that
    # scan_en drives through its buffer tree. A clock gate whose SE is held
    # at 1 passes every clock edge in the block, but a stock OpenSTA session
    # disables its CLK to GCLK arc under a constant SE (probe:
    # scripts/icg_shift_probe.py), times no register behind a gate, and then
    # takes the port budgets' reference register among the ungated ones
    # alone. With the gates' SE pins left free, every register is clocked in
    # shift mode in each session, as in the block, and the gates' enable
    # checks, scan_en's included, are timed at the shift period.
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x34} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# drivers and loads
# A timing view would count the driver into every arc, so the abstract mode
# leaves it to the integrator's own drivers.
if {$sdc_mode ne "abstract"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# port budgets
if {$shift} {
    set tick_max [expr {0.50 * $clk_period}]
    set trig_max [expr {0.50 * $clk_period}]
    set input_share 0.50
    set output_share 0.50
} else {
    set tick_max 330.0
    set trig_max 376.0
    set input_share 0.35
    set output_share 0.40
}

# decoder ticks and core reset
set_input_delay {*}$core -min 0 [get_ports tick_*]
set_input_delay {*}$core -max $tick_max [get_ports tick_*]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max [expr {$input_share * $clk_period}] [get_ports rst_n]

# risk gate triggers
set_output_delay {*}$core -min 0 [get_ports trig_*]
set_output_delay {*}$core -max $trig_max [get_ports trig_*]

# register ring
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]

# scan, chains 0 to 6 on clk and chain 7 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max [expr {$input_share * $clk_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max [expr {$input_share * $clk_period}] $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max [expr {$output_share * $clk_period}] $core_scan_out
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -max [expr {$input_share * $ring_period}] [get_ports {scan_in[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -max [expr {$output_share * $ring_period}] [get_ports {scan_out[7]}]

# With scan_en free it reaches both domains, each on a budget of its own clock.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$ring -add_delay -min 0 [get_ports scan_en]
    set_input_delay {*}$ring -add_delay -max [expr {$input_share * $ring_period}] [get_ports scan_en]
    # scan_en against one clock is no transfer into the other clock's domain
    set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
    # scan_en against one clock is no transfer into the other clock's domain
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
    # scan_en changes only in test, where the block runs in shift mode: the
    # specification's modes are functional (scan_en held low, a constant) and
    # scan shift at 100 MHz, with no capture at speed. In shift mode scan_en
    # has 10000 - 5000 = 5000 ps to every clk register and clock gate. Five clk
    # periods less the flow's input budget leave 4705 - 329 = 4376 ps, which
    # is less, so a path that meets this meets shift mode. Hold stays on the
    # same edge as without the exception (-hold 4), so shift paths still get
    # hold repair. Without it the flow spent repair on scan_en at 941 ps
    # (run 6: -126 ps into clock-gate SE pins after the tree), a check that
    # no mode of the block makes.
    # Paths into ring_clk keep its own 10 ns, as in shift mode.
    set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold 4 -from [get_ports scan_en] -to [get_clocks clk]
}

# clock crossing
# Ring accesses cross by a four-phase request and acknowledge through
# two-flop synchronizers, with the data held stable until the handshake
# closes, also through a reset of either side. One core period bounds the
# request and the held data, so the data settle before the synchronized
# request is seen.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold is meaningless across the asynchronous handshake into clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge and the answer return the same way, bounded by one core
# period, well inside the ring_clk synchronizer's settling. The answer is
# written only as the acknowledge rises, and a core reset keeps an
# acknowledge that the request still holds up.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# hold is meaningless across the asynchronous handshake into ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# In shift mode scan_en, timed against clk, also reaches the SE pins of the
# two clock gates in the ring_clk domain (u_ring's access and delay gates),
# since the constant sits on the scan flops alone. scan_en is static while
# the chains shift and changes only between shift and capture, with both
# clocks at 10 ns: the path gets one ring_clk period in place of the
# handshake's core period, counted as the crossings are, without latency.
if {$shift} {
    set_max_delay $ring_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}

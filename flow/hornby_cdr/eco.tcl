# slew and capacitance on the long nets between the strips and the column, then setup and hold, on
# extracted parasitics, which the stages before routing only estimated
repair_design
remove_diode_fanout_buffers $masters

# setup with a margin of 0.1 ns, since the repair times new and resized cells on the old wires and the
# extraction after the reroute differed from its estimate by up to 0.1 ns (sixth pass, partition ECO trials);
# hold delay cells on paths near the margin are shortened first, where their hold allows
shorten_hold_delays 0.15 0.05

# registers keep their size: the column has no site for a larger register among the held cells, and in a
# trial a resized u_cmd_fifo.rd_binary[0] register stopped the legalization after the repair (DPL-0036)
set registers [all_registers -cells]
set_dont_touch $registers

# buffer removal and cloning build a net's tree from the global routes, which stopped the repair with
# RSZ-0074 where a net's guides missed a pin. Buffering stays on: sizing alone in the sixteenth pass upsized
# the loads of a single-size nand3 on the command FIFO's write enable and left cmd_valid at -1.02 ns.
if {[catch {repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose} message]} {
    puts "eco: repair with buffering stopped ($message), sizing alone follows"
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
}
shorten_hold_delays 0.1 0.05
buffer_slow_drivers 0.15 0.4 sg13g2_buf_8
repair_timing -hold -hold_margin 0.05 -verbose
unset_dont_touch $registers

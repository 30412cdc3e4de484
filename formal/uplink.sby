[tasks]
prove
induction
cover

[options]
prove: mode prove
induction: mode prove
induction: depth 8
cover: mode cover
cover: depth 40
multiclock on
timeout 60

[engines]
prove: abc pdr
induction: smtbmc yices
cover: smtbmc yices

[script]
read_slang --best-effort-hierarchy --top kasos_efc cells.sv clock_gate.sv clock_mux.sv synchronizer.sv reset_synchronizer.sv clock_controller.sv queue_ram.sv lane_queue.sv fragment_reader.sv merge_node.sv event_table.sv framer.sv event_builder.sv lane_receiver.sv command_receiver.sv command_fifo.sv spi_port.sv register_file.sv uplink_serializer.sv kasos_efc.sv
select -assert-count 8 kasos_efc/u_controller_a kasos_efc/u_gate_core_ao kasos_efc/u_reset_core kasos_efc/u_up_clk_mux \
  kasos_efc/u_gate_core_serial kasos_efc/u_reset_serial kasos_efc/u_gate_core_frame kasos_efc/u_uplink_serializer

# The event builder is cut, so frame_load, frame_write, frame_hold, frame_idle and frame_data are free at every
# step, and the lanes, the command path, the register file and the SPI port, which feed only the builder, fall
# away. The property bounds when up_data may change, never what it takes, so free inputs cover every builder.
select -assert-count 1 kasos_efc/u_event_builder
cutpoint kasos_efc/u_event_builder

# The chip's own assertion looks back one core edge, and with the clocks free between edges no depth makes it
# k-inductive, so it is left to abc pdr. The induction run proves the harness's checks alone.
induction: chformal -remove kasos_efc

# internal nets for the checks
expose kasos_efc/core_root_clock kasos_efc/up_divider kasos_efc/up_data_c2p

read_verilog -formal -sv uplink_proof.sv
prep -top uplink_proof
flatten
opt_clean
stat

[files]
formal/cells.sv
formal/uplink_proof.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_controller.sv
rtl/queue_ram.sv
rtl/lane_queue.sv
rtl/fragment_reader.sv
rtl/merge_node.sv
rtl/event_table.sv
rtl/framer.sv
rtl/event_builder.sv
rtl/lane_receiver.sv
rtl/command_receiver.sv
rtl/command_fifo.sv
rtl/spi_port.sv
rtl/register_file.sv
rtl/uplink_serializer.sv
rtl/kasos_efc.sv

// ============================================================================
// sre_tb.f   Sources of the sre_top testbench
// ============================================================================

// ---------------------------------------------------------------------------
// Design
// ---------------------------------------------------------------------------
rtl/common/sync_bit.sv
rtl/common/sync_reset.sv
rtl/common/clock_gate.sv
rtl/lane/lane_rx_align.sv
rtl/lane/lane_descramble.sv
rtl/lane/lane_elastic.sv
rtl/lane/lane_deskew.sv
rtl/lane/lane_chain.sv
rtl/lane/lane_signature.sv
rtl/lane/lane_regs.sv
rtl/lane/sre_lane.sv
rtl/top/sram_dict.sv
rtl/top/sram_force.sv
rtl/top/sram_map.sv
rtl/top/top_reset.sv
rtl/top/top_align.sv
rtl/top/top_decode.sv
rtl/top/top_config.sv
rtl/top/top_sequencer.sv
rtl/top/top_force.sv
rtl/top/top_merge.sv
rtl/top/top_status.sv
rtl/top/sre_top.sv

// ---------------------------------------------------------------------------
// Cell and memory models
// ---------------------------------------------------------------------------
tb/models/DFFASRHQNx1_ASAP7_75t_R.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram7_128x64.v
tb/models/fakeram7_64x256.v
tb/models/fakeram_256x128.v

// ---------------------------------------------------------------------------
// Testbench
// ---------------------------------------------------------------------------
tb/sre_tb_pkg.sv
tb/sre_link.sv
tb/sre_scoreboard.sv
tb/sre_host.sv
tb/sre_array.sv
tb/sre_tb.sv

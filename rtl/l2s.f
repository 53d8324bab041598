rtl/l2s_pkg.sv
rtl/l2s_sync.sv
rtl/l2s_reset_sync.sv
rtl/l2s_clock_gate.sv
rtl/l2s_tag_ram.sv
rtl/l2s_data_ram.sv
rtl/l2s_bloom_ram.sv
rtl/l2s_hash.sv
rtl/l2s_data_path.sv
rtl/l2s_rsp_queue.sv
rtl/l2s_fab_out.sv
rtl/l2s_fill_stage.sv
rtl/l2s_miss_table.sv
rtl/l2s_walker.sv
rtl/l2s_epoch_ctrl.sv
rtl/l2s_notice.sv
rtl/l2s_tag_pipe.sv
rtl/l2s.sv

rtl/rlc_pkg.sv
rtl/lane/aligner.sv
rtl/lane/grant_queue.sv
rtl/lane/header_gen.sv
rtl/lane/job_table.sv
rtl/lane/lane_regs.sv
rtl/lane/out_port.sv
rtl/lane/read_engine.sv
rtl/lane/stage_buf.sv
rtl/lib/reset_sync.sv
rtl/lib/ring_stop.sv
rtl/lib/sync_2ff.sv
rtl/mem/mem_context.sv
rtl/mem/mem_descriptor.sv
rtl/mem/mem_grant_queue.sv
rtl/mem/mem_payload_bank.sv
rtl/mem/mem_stage.sv
rtl/mem/models/fakeram7_128x64.sv
rtl/mem/models/fakeram7_2048x39.sv
rtl/mem/models/fakeram7_64x28.sv
rtl/mem/models/fakeram_256x128.sv
rtl/mem/models/fakeram_256x64.sv
rtl/rlc_lane.sv
rtl/spine/abt.sv
rtl/spine/bank_arb.sv
rtl/spine/block_walker.sv
rtl/spine/cfg.sv
rtl/spine/desc_port.sv
rtl/spine/grant_in.sv
rtl/spine/ingress.sv
rtl/spine/link_table.sv
rtl/spine/resv_arbiter.sv
rtl/spine/retire.sv
rtl/spine/segmenter.sv
rtl/spine/xbar.sv
rtl/rlc_array.sv
tb/rlc_array_tb.sv

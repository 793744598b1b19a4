tb/perf/lane_loss_pkg.sv
tb/perf/lane_loss_probe.sv
tb/perf/lane_loss_monitor.sv

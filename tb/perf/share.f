tb/perf/share_probe.sv

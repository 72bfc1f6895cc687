{
  "top": "maturin_prs",
  "files": [
    "rtl/prs_pkg.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_sync.sv",
    "rtl/prs_reset_sync.sv",
    "rtl/prs_ctl_clock.sv",
    "rtl/prs_sram_256x128.sv",
    "rtl/prs_rf_64x64.sv",
    "rtl/prs_ingress.sv",
    "rtl/prs_header_buffer.sv",
    "rtl/prs_context.sv",
    "rtl/prs_extractor.sv",
    "rtl/prs_crossbar.sv",
    "rtl/prs_engine.sv",
    "rtl/prs_state_table.sv",
    "rtl/prs_egress.sv",
    "rtl/prs_regs.sv",
    "rtl/prs_axil_slave.sv",
    "rtl/maturin_prs.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "maturin_prs_tb",
    "files": ["model/prs_model.sv", "tb/prs_tb_pkg.sv", "tb/prs_model_check.sv", "tb/maturin_prs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=registers", "+test=core_reset",
                 "+test=control_reset", "+test=backpressure", "+test=stream_errors", "+test=limits",
                 "+test=table_update", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
  },
  "spec": "doc/plan.rst",
  "model": "model/prs_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["P4-To-VHDL: Automatic generation of high-speed input and output network blocks, Microprocessors and Microsystems 56 (2018)"]}
}

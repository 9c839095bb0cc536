{
  "top": "hsc",
  "files": [
    "build/fix_trial/src/rtl/hsc_reset_sync.sv",
    "build/fix_trial/src/rtl/hsc_clock_gate.sv",
    "build/fix_trial/src/rtl/hsc_way_ram.sv",
    "build/fix_trial/src/rtl/hsc_payload_ram.sv",
    "build/fix_trial/src/rtl/hsc_bank_ram.sv",
    "build/fix_trial/src/rtl/hsc_first_one.sv",
    "build/fix_trial/src/rtl/hsc_credit_queue.sv",
    "build/fix_trial/src/rtl/hsc_ingress.sv",
    "build/fix_trial/src/rtl/hsc_issue.sv",
    "build/fix_trial/src/rtl/hsc_table.sv",
    "build/fix_trial/src/rtl/hsc_state_cache.sv",
    "build/fix_trial/src/rtl/hsc_completion.sv",
    "build/fix_trial/src/rtl/hsc_dispatch.sv",
    "build/fix_trial/src/rtl/hsc_secded_encode.sv",
    "build/fix_trial/src/rtl/hsc_secded_decode.sv",
    "build/fix_trial/src/rtl/hsc_directory.sv",
    "build/fix_trial/src/rtl/hsc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hsc_tb",
    "files": ["build/fix_trial/src/tb/hsc_ref.sv", "build/fix_trial/src/tb/hsc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=burst", "+test=reset", "+test=backpressure",
                 "+test=parking", "+test=table_full", "+test=directory", "+test=ecc", "+test=hazards",
                 "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "build/fix_trial/src/tb/hsc_ref.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "dpe",
  "files": [
    "rtl/sm4_key_round.sv",
    "rtl/sm4_sbox.sv",
    "rtl/sm4_round.sv",
    "rtl/dpe_icg.sv",
    "rtl/dpe_sync.sv",
    "rtl/dpe_reset_sync.sv",
    "rtl/dpe_fifo.sv",
    "rtl/dpe_ram_64x256.sv",
    "rtl/dpe_ram_256x128.sv",
    "rtl/dpe_ram_256x64.sv",
    "rtl/dpe_rf_64x64.sv",
    "rtl/dpe_ring_slave.sv",
    "rtl/dpe_ring_bridge.sv",
    "rtl/dpe_regs.sv",
    "rtl/dpe_bist.sv",
    "rtl/dpe_admission.sv",
    "rtl/dpe_keyload.sv",
    "rtl/dpe_counter.sv",
    "rtl/dpe_keystream.sv",
    "rtl/dpe_ghash.sv",
    "rtl/dpe_staging.sv",
    "rtl/dpe_completion.sv",
    "rtl/dpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpe_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/dpe_tb_pkg.sv",
      "tb/dpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=pace",
      "+test=kat",
      "+test=quota",
      "+test=abort",
      "+test=abort +abort_overlap",
      "+test=bist",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=3",
      "+test=both_reset +seed=4",
      "+test=streams",
      "+test=drain"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpe_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpe_func.sdc",
      "constraints/dpe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SecureComm: A Secure Data Transfer Framework for Neural Network Inference on CPU-FPGA Heterogeneous Edge Devices, sections II.B and III.E"
    ]
  }
}

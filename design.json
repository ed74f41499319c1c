{
  "top": "pilotfish_ldpc",
  "files": [
    "rtl/pilotfish_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_64x256.sv",
    "rtl/edge_rom.sv",
    "rtl/group_rom.sv",
    "rtl/burst_frontend.sv",
    "rtl/codeword_assembler.sv",
    "rtl/input_buffer.sv",
    "rtl/app_memory.sv",
    "rtl/vc_buffer.sv",
    "rtl/check_memory.sv",
    "rtl/rotator.sv",
    "rtl/node_lane.sv",
    "rtl/layer_scheduler.sv",
    "rtl/decode_core.sv",
    "rtl/output_formatter.sv",
    "rtl/axi_regs.sv",
    "rtl/pilotfish_ldpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "axi_clk",
      "period_ns": 1.356,
      "target_ns": 1.356
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pilotfish_ldpc_tb",
    "files": [
      "tb/pilotfish_tb_pkg.sv",
      "tb/pilotfish_ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=profiles",
      "+test=framing",
      "+test=stall",
      "+test=limits",
      "+test=hard_line_rate",
      "+test=resets",
      "+test=axi",
      "+test=review",
      "+test=pressure",
      "+test=lanes",
      "+test=bypass"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pilotfish_ldpc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-Throughput Phased Decoder with Persistent Candidate Tracking for 50G-PON LDPC Codes",
      "High-throughput partial-parallel block-layered decoding architecture for nonbinary LDPC codes"
    ]
  }
}
{
  "top": "smb_extractor",
  "files": [
    "rtl/ahb_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/dispatcher.sv",
    "rtl/egress.sv",
    "rtl/extract_engine.sv",
    "rtl/framer.sv",
    "rtl/front_beat_ring.sv",
    "rtl/front_copy_channel.sv",
    "rtl/front_header_extract.sv",
    "rtl/front_lane_arbiter.sv",
    "rtl/front_slot_table.sv",
    "rtl/ingress.sv",
    "rtl/mbist.sv",
    "rtl/pairing.sv",
    "rtl/pairing_arbiter.sv",
    "rtl/pairing_order.sv",
    "rtl/pairing_path_flags.sv",
    "rtl/ram_1p_256x128.sv",
    "rtl/ram_1p_256x256.sv",
    "rtl/ram_2p_128x64.sv",
    "rtl/ram_2p_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/smb_extractor.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "smb_extractor_tb",
    "files": [
      "tb/smb_message.sv",
      "tb/smb_model.sv",
      "tb/smb_traffic.sv",
      "tb/ahb_master.sv",
      "tb/axis_driver.sv",
      "tb/record_writer.sv",
      "tb/smb_extractor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=bist",
      "+test=resets +seed=2",
      "+test=reset_lengths +seed=3 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=slots",
      "+test=compound",
      "+test=paths",
      "+test=bursts",
      "+test=errors",
      "+test=bist_resets +seed=4",
      "+test=corners"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/smb_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "kasos_efc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_controller.sv",
    "rtl/queue_ram.sv",
    "rtl/lane_queue.sv",
    "rtl/fragment_reader.sv",
    "rtl/merge_node.sv",
    "rtl/event_table.sv",
    "rtl/framer.sv",
    "rtl/event_builder.sv",
    "rtl/lane_receiver.sv",
    "rtl/command_receiver.sv",
    "rtl/command_fifo.sv",
    "rtl/spi_port.sv",
    "rtl/register_file.sv",
    "rtl/uplink_serializer.sv",
    "rtl/kasos_efc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "rx_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "clk_bc",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kasos_efc_tb",
    "files": [
      "tb/kasos_efc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle,wakeup,wakecycle",
      "+test=overload",
      "+test=errors,status,clearidle,clearwrite",
      "+test=resets,idleresets,uplink,clearresets,resethold,resetmarks",
      "+test=flags,saturation,testmode",
      "+test=align,bcoffset,overflowlate,overflowmatch,overflowrun,overflowlost,lostclose,lostcount",
      "+test=fullqueue,clearread",
      "+test=registers,training,trainingfirst,trainingreset",
      "+test=workload,wakeup +rx_ppm=300 +rx_phase_ns=1.3,9.8 +bc_phase_ns=19.6,3.1",
      "+test=workload,wakeup +rx_ppm=-300 +rx_phase_ns=11.2,3.7 +bc_phase_ns=12.9,23.4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kasos_efc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/kasos_efc/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LHCb Upstream Tracker TELL40 data processing gateware, sections III.A and III.E",
      "Development of a Read-Out Receiver Card for Fast Processing of Detector Data"
    ]
  }
}

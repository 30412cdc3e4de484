{
  "top": "kasos_efc",
  "files": [
    "build/kasos_efc_eco2/source/rtl/clock_gate.sv",
    "build/kasos_efc_eco2/source/rtl/clock_mux.sv",
    "build/kasos_efc_eco2/source/rtl/synchronizer.sv",
    "build/kasos_efc_eco2/source/rtl/reset_synchronizer.sv",
    "build/kasos_efc_eco2/source/rtl/clock_controller.sv",
    "build/kasos_efc_eco2/source/rtl/queue_ram.sv",
    "build/kasos_efc_eco2/source/rtl/lane_queue.sv",
    "build/kasos_efc_eco2/source/rtl/fragment_reader.sv",
    "build/kasos_efc_eco2/source/rtl/merge_node.sv",
    "build/kasos_efc_eco2/source/rtl/event_table.sv",
    "build/kasos_efc_eco2/source/rtl/framer.sv",
    "build/kasos_efc_eco2/source/rtl/event_builder.sv",
    "build/kasos_efc_eco2/source/rtl/lane_receiver.sv",
    "build/kasos_efc_eco2/source/rtl/command_receiver.sv",
    "build/kasos_efc_eco2/source/rtl/command_fifo.sv",
    "build/kasos_efc_eco2/source/rtl/spi_port.sv",
    "build/kasos_efc_eco2/source/rtl/register_file.sv",
    "build/kasos_efc_eco2/source/rtl/uplink_serializer.sv",
    "build/kasos_efc_eco2/source/rtl/kasos_efc.sv"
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
      "build/kasos_efc_eco2/source/tb/kasos_efc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/kasos_efc_eco2/source/tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload +cases=build/kasos_efc_eco2/source/tests/cases",
      "+test=latency +cases=build/kasos_efc_eco2/source/tests/cases",
      "+test=idle,wakeup,wakecycle +cases=build/kasos_efc_eco2/source/tests/cases",
      "+test=overload +cases=build/kasos_efc_eco2/source/tests/cases",
      "+test=errors,status,clearidle,clearwrite +cases=build/kasos_efc_eco2/source/tests/cases",
      "+test=resets,idleresets,uplink,clearresets +cases=build/kasos_efc_eco2/source/tests/cases",
      "+test=flags,saturation +cases=build/kasos_efc_eco2/source/tests/cases",
      "+test=align,bcoffset +cases=build/kasos_efc_eco2/source/tests/cases",
      "+test=fullqueue,clearread +cases=build/kasos_efc_eco2/source/tests/cases",
      "+test=registers,training,trainingfirst,trainingreset +cases=build/kasos_efc_eco2/source/tests/cases",
      "+test=workload,wakeup +rx_ppm=300 +rx_phase_ns=1.3,9.8 +bc_phase_ns=19.6,3.1 +cases=build/kasos_efc_eco2/source/tests/cases",
      "+test=workload,wakeup +rx_ppm=-300 +rx_phase_ns=11.2,3.7 +bc_phase_ns=12.9,23.4 +cases=build/kasos_efc_eco2/source/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/kasos_efc_eco2/source/model/kasos_efc_model.py",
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

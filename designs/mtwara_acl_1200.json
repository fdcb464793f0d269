{
  "top": "mtwara_acl",
  "files": [
    "build/grade/src/rtl/acl_hash_pkg.sv",
    "build/grade/src/rtl/acl_secded_pkg.sv",
    "build/grade/src/rtl/acl_partition_pkg.sv",
    "build/grade/src/rtl/acl_partition.sv",
    "build/grade/src/rtl/acl_secded_encode.sv",
    "build/grade/src/rtl/acl_secded_syndrome.sv",
    "build/grade/src/rtl/acl_secded_correct.sv",
    "build/grade/src/rtl/acl_hash.sv",
    "build/grade/src/rtl/acl_way.sv",
    "build/grade/src/rtl/acl_channel.sv",
    "build/grade/src/rtl/acl_bloom.sv",
    "build/grade/src/rtl/acl_insert_engine.sv",
    "build/grade/src/rtl/acl_sram_value.sv",
    "build/grade/src/rtl/acl_sram_meta.sv",
    "build/grade/src/rtl/acl_sram_bloom.sv",
    "build/grade/src/rtl/acl_axi_slave.sv",
    "build/grade/src/rtl/acl_clock_gate.sv",
    "build/grade/src/rtl/acl_control_registers.sv",
    "build/grade/src/rtl/acl_distribution.sv",
    "build/grade/src/rtl/acl_egress.sv",
    "build/grade/src/rtl/acl_ingress.sv",
    "build/grade/src/rtl/acl_merge.sv",
    "build/grade/src/rtl/acl_overflow.sv",
    "build/grade/src/rtl/acl_reset_control.sv",
    "build/grade/src/rtl/acl_sequence_check.sv",
    "build/grade/src/rtl/acl_test_ports.sv",
    "build/grade/src/rtl/acl_update_controller.sv",
    "build/grade/src/rtl/mtwara_acl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mtwara_acl_tb",
    "files": [
      "build/grade/src/model/acl_model_pkg.sv",
      "build/grade/src/tb/mtwara_acl_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=0.8333",
      "+test=fill +seed=2 +period_ns=0.8333",
      "+test=cuckoo +seed=3 +period_ns=0.8333",
      "+test=merge +seed=4 +period_ns=0.8333",
      "+test=errors +seed=5 +period_ns=0.8333",
      "+test=registers +seed=6 +period_ns=0.8333",
      "+test=core_reset +seed=7 +period_ns=0.8333",
      "+test=axi_reset +seed=8 +period_ns=0.8333",
      "+test=both_resets +seed=9 +period_ns=0.8333",
      "+test=random_start +seed=10 +verilator+rand+reset+2 +verilator+seed+10 +period_ns=0.8333",
      "+test=partitions_low +seed=11 +period_ns=0.8333",
      "+test=partitions_high +seed=12 +period_ns=0.8333"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/grade/src/model/acl_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_64x64",
    "acl_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mtwara_acl_1200/config.mk",
    "sdc": [
      "constraints/mtwara_acl_1200.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Berger codes for array processors",
      "Concurrent error detection by execution-time prediction"
    ]
  }
}

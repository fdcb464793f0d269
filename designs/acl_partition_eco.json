{
  "top": "acl_partition",
  "files": [
    "build/eco/src/rtl/acl_hash_pkg.sv",
    "build/eco/src/rtl/acl_secded_pkg.sv",
    "build/eco/src/rtl/acl_partition_pkg.sv",
    "build/eco/src/rtl/acl_partition.sv",
    "build/eco/src/rtl/acl_secded_encode.sv",
    "build/eco/src/rtl/acl_secded_syndrome.sv",
    "build/eco/src/rtl/acl_secded_correct.sv",
    "build/eco/src/rtl/acl_hash.sv",
    "build/eco/src/rtl/acl_way.sv",
    "build/eco/src/rtl/acl_channel.sv",
    "build/eco/src/rtl/acl_bloom.sv",
    "build/eco/src/rtl/acl_insert_engine.sv",
    "build/eco/src/rtl/acl_sram_value.sv",
    "build/eco/src/rtl/acl_sram_meta.sv",
    "build/eco/src/rtl/acl_sram_bloom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mtwara_acl_tb",
    "files": [
      "build/eco/src/rtl/acl_axi_slave.sv",
      "build/eco/src/rtl/acl_clock_gate.sv",
      "build/eco/src/rtl/acl_control_registers.sv",
      "build/eco/src/rtl/acl_distribution.sv",
      "build/eco/src/rtl/acl_egress.sv",
      "build/eco/src/rtl/acl_ingress.sv",
      "build/eco/src/rtl/acl_merge.sv",
      "build/eco/src/rtl/acl_overflow.sv",
      "build/eco/src/rtl/acl_reset_control.sv",
      "build/eco/src/rtl/acl_sequence_check.sv",
      "build/eco/src/rtl/acl_test_ports.sv",
      "build/eco/src/rtl/acl_update_controller.sv",
      "build/eco/src/rtl/mtwara_acl.sv",
      "build/eco/src/model/acl_model_pkg.sv",
      "build/eco/src/tb/mtwara_acl_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fill +seed=2",
      "+test=cuckoo +seed=3",
      "+test=merge +seed=4",
      "+test=errors +seed=5",
      "+test=registers +seed=6",
      "+test=core_reset +seed=7",
      "+test=axi_reset +seed=8",
      "+test=both_resets +seed=9",
      "+test=random_start +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=partitions_low +seed=11",
      "+test=partitions_high +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/acl_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_partition/config.mk",
    "sdc": [
      "constraints/acl_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "acl_partition",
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
    "build/grade/src/rtl/acl_sram_bloom.sv"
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
  "bench": {
    "top": "acl_partition_tb",
    "files": [
      "build/grade/src/model/acl_model_pkg.sv",
      "build/grade/src/model/acl_partition_model_pkg.sv",
      "build/grade/src/tb/acl_partition_tb.sv"
    ],
    "inc": [],
    "seconds": 10,
    "instance": null,
    "plusargs": [
      "+test=workload +seed=4 +period_ns=0.8333",
      "+test=table +seed=1 +period_ns=0.8333",
      "+test=bloom +seed=2 +period_ns=0.8333",
      "+test=errors +seed=3 +period_ns=0.8333",
      "+test=table +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +period_ns=0.8333"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/grade/src/model/acl_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_partition_1200/config.mk",
    "sdc": [
      "constraints/acl_partition_1200.func.sdc"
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

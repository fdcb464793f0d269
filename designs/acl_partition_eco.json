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
    "top": "acl_partition_tb",
    "files": [
      "build/eco/src/model/acl_model_pkg.sv",
      "build/eco/src/model/acl_partition_model_pkg.sv",
      "build/eco/src/tb/acl_partition_tb.sv"
    ],
    "inc": [],
    "seconds": 10,
    "instance": null,
    "plusargs": [
      "+test=workload +seed=4",
      "+test=table +seed=1",
      "+test=bloom +seed=2",
      "+test=errors +seed=3",
      "+test=table +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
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

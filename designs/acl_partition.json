{
  "top": "acl_partition",
  "files": [
    "rtl/acl_hash_pkg.sv",
    "rtl/acl_secded_pkg.sv",
    "rtl/acl_partition_pkg.sv",
    "rtl/acl_partition.sv",
    "rtl/acl_secded_encode.sv",
    "rtl/acl_secded_syndrome.sv",
    "rtl/acl_secded_correct.sv",
    "rtl/acl_hash.sv",
    "rtl/acl_way.sv",
    "rtl/acl_channel.sv",
    "rtl/acl_bloom.sv",
    "rtl/acl_insert_engine.sv",
    "rtl/acl_sram_value.sv",
    "rtl/acl_sram_meta.sv",
    "rtl/acl_sram_bloom.sv"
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
      "model/acl_model_pkg.sv",
      "model/acl_partition_model_pkg.sv",
      "tb/acl_partition_tb.sv"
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
  "model": "model/acl_model_pkg.sv",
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

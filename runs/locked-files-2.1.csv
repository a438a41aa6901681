# written by scripts/locked_files.py 2.1=35e34bf --extra tests/skua_edges_tb.sv
release,commit,path,sha256
2.1,35e34bf,signoff/skua_lane.limits.toml,a914340e85aa29ffac771bc5467e78d05b615d80be8d2c495520d757b861cce7
2.1,35e34bf,signoff/skua_lane_g125.limits.toml,9012b1afab8a4e5710bf66baebadb0eb074d9294601c35bc1a80c1cab6736b5d
2.1,35e34bf,signoff/skua_ldm.limits.toml,422a040fd21ab154b0b18ba81a65ba98a9065d3b2c9c227cdd571b864269dad9
2.1,35e34bf,signoff/skua_ldm_eco.limits.toml,b5472ad01821182570780ffcf175294d1488e8a1c45b2e3605e2614dbedc6d6c
2.1,35e34bf,signoff/skua_ldm_g125.limits.toml,1b6273a9466698f5d610481b3a60a2df508baee4f420e669176c622f69e4c0a0
2.1,35e34bf,tb/skua_ref_pkg.sv,0074670ae2ae00d72dbcc656ba12d494630c827b40f3a576c8d89749bc4a2afb
2.1,35e34bf,tb/skua_tb.sv,8813dafbcf9762585f555a3c63fe4fe592372e2379d6eab5e869d35bda06c9c6
2.1,35e34bf,tests/cases/lane_config_cal.hex,81bfea6cbf78f715477ee740f50391ef842c83621524196bb985a6e39338b340
2.1,35e34bf,tests/cases/lane_vectors_cal.hex,353c45865ee7d57e484fe80e6249544c560186a39c914cbc16248a9d76a7f692
2.1,35e34bf,tests/cases/lane_vectors_reset.hex,7100e4a007a0dbb441da410039b7a02c62c466d80faa692c60fc9dad3d1684b2
2.1,35e34bf,tests/skua_edges_tb.sv,3e911b85aade47948e14aaaed245dd54c20fe24de8189ff90842f11c5b601717

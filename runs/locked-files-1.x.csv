# written by scripts/locked_files.py 1.0=318296b 1.1=c51965d 1.2=77c3649 1.3=4899473 1.4=da6b466
release,commit,path,sha256
1.0,318296b,signoff/skua_lane.limits.toml,a914340e85aa29ffac771bc5467e78d05b615d80be8d2c495520d757b861cce7
1.0,318296b,signoff/skua_ldm.limits.toml,422a040fd21ab154b0b18ba81a65ba98a9065d3b2c9c227cdd571b864269dad9
1.0,318296b,tb/skua_ref_pkg.sv,7a5ad4c4f7728d3b2c5a4180831c14a77eafbfdf455afb7a42fd0bfcf91fdef8
1.0,318296b,tb/skua_tb.sv,cbab33c7ea55719fb79af7d7253ffe5217bfc2d5b2f185496ec439f08c419d1f
1.0,318296b,tests/cases/lane_config_cal.hex,81bfea6cbf78f715477ee740f50391ef842c83621524196bb985a6e39338b340
1.0,318296b,tests/cases/lane_vectors_cal.hex,353c45865ee7d57e484fe80e6249544c560186a39c914cbc16248a9d76a7f692
1.0,318296b,tests/cases/lane_vectors_reset.hex,3d15e7ffb49317795a258fa7a58b2459f6d5abae851878dd030b4886d535857e
1.1,c51965d,signoff/skua_lane.limits.toml,a914340e85aa29ffac771bc5467e78d05b615d80be8d2c495520d757b861cce7
1.1,c51965d,signoff/skua_ldm.limits.toml,422a040fd21ab154b0b18ba81a65ba98a9065d3b2c9c227cdd571b864269dad9
1.1,c51965d,tb/skua_ref_pkg.sv,7a5ad4c4f7728d3b2c5a4180831c14a77eafbfdf455afb7a42fd0bfcf91fdef8
1.1,c51965d,tb/skua_tb.sv,cbab33c7ea55719fb79af7d7253ffe5217bfc2d5b2f185496ec439f08c419d1f
1.1,c51965d,tests/cases/lane_config_cal.hex,81bfea6cbf78f715477ee740f50391ef842c83621524196bb985a6e39338b340
1.1,c51965d,tests/cases/lane_vectors_cal.hex,353c45865ee7d57e484fe80e6249544c560186a39c914cbc16248a9d76a7f692
1.1,c51965d,tests/cases/lane_vectors_reset.hex,3d15e7ffb49317795a258fa7a58b2459f6d5abae851878dd030b4886d535857e
1.2,77c3649,signoff/skua_lane.limits.toml,a914340e85aa29ffac771bc5467e78d05b615d80be8d2c495520d757b861cce7
1.2,77c3649,signoff/skua_ldm.limits.toml,422a040fd21ab154b0b18ba81a65ba98a9065d3b2c9c227cdd571b864269dad9
1.2,77c3649,tb/skua_ref_pkg.sv,7a5ad4c4f7728d3b2c5a4180831c14a77eafbfdf455afb7a42fd0bfcf91fdef8
1.2,77c3649,tb/skua_tb.sv,cbab33c7ea55719fb79af7d7253ffe5217bfc2d5b2f185496ec439f08c419d1f
1.2,77c3649,tests/cases/lane_config_cal.hex,81bfea6cbf78f715477ee740f50391ef842c83621524196bb985a6e39338b340
1.2,77c3649,tests/cases/lane_vectors_cal.hex,353c45865ee7d57e484fe80e6249544c560186a39c914cbc16248a9d76a7f692
1.2,77c3649,tests/cases/lane_vectors_reset.hex,3d15e7ffb49317795a258fa7a58b2459f6d5abae851878dd030b4886d535857e
1.3,4899473,signoff/skua_lane.limits.toml,a914340e85aa29ffac771bc5467e78d05b615d80be8d2c495520d757b861cce7
1.3,4899473,signoff/skua_ldm.limits.toml,422a040fd21ab154b0b18ba81a65ba98a9065d3b2c9c227cdd571b864269dad9
1.3,4899473,signoff/skua_ldm_eco.limits.toml,3657e3acdee16621c4a11b37e110a55bba60ce66f008ea4214f57637cfea2ea6
1.3,4899473,tb/skua_ref_pkg.sv,7a5ad4c4f7728d3b2c5a4180831c14a77eafbfdf455afb7a42fd0bfcf91fdef8
1.3,4899473,tb/skua_tb.sv,cbab33c7ea55719fb79af7d7253ffe5217bfc2d5b2f185496ec439f08c419d1f
1.3,4899473,tests/cases/lane_config_cal.hex,81bfea6cbf78f715477ee740f50391ef842c83621524196bb985a6e39338b340
1.3,4899473,tests/cases/lane_vectors_cal.hex,353c45865ee7d57e484fe80e6249544c560186a39c914cbc16248a9d76a7f692
1.3,4899473,tests/cases/lane_vectors_reset.hex,3d15e7ffb49317795a258fa7a58b2459f6d5abae851878dd030b4886d535857e
1.4,da6b466,signoff/skua_lane.limits.toml,a914340e85aa29ffac771bc5467e78d05b615d80be8d2c495520d757b861cce7
1.4,da6b466,signoff/skua_ldm.limits.toml,422a040fd21ab154b0b18ba81a65ba98a9065d3b2c9c227cdd571b864269dad9
1.4,da6b466,signoff/skua_ldm_eco.limits.toml,3657e3acdee16621c4a11b37e110a55bba60ce66f008ea4214f57637cfea2ea6
1.4,da6b466,tb/skua_ref_pkg.sv,7a5ad4c4f7728d3b2c5a4180831c14a77eafbfdf455afb7a42fd0bfcf91fdef8
1.4,da6b466,tb/skua_tb.sv,cbab33c7ea55719fb79af7d7253ffe5217bfc2d5b2f185496ec439f08c419d1f
1.4,da6b466,tests/cases/lane_config_cal.hex,81bfea6cbf78f715477ee740f50391ef842c83621524196bb985a6e39338b340
1.4,da6b466,tests/cases/lane_vectors_cal.hex,353c45865ee7d57e484fe80e6249544c560186a39c914cbc16248a9d76a7f692
1.4,da6b466,tests/cases/lane_vectors_reset.hex,3d15e7ffb49317795a258fa7a58b2459f6d5abae851878dd030b4886d535857e

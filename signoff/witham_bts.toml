include = "signoff/witham_bts.limits.toml"
design = "design.json"

[files]
synth = "build/witham_bts/synth/witham_bts.v"
odb = "build/witham_bts/final/witham_bts.odb"
gds = "build/witham_bts/final/witham_bts.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

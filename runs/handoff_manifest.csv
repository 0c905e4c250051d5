file,view,make_target,generator,run,commit,database_sha256,signoff,file_sha256,bytes
mce_core/final.gds,layout,gds,flow/core/stream.py,C26,d9fc6239724e,81af9a90ec42,SIGNOFF PASS,29bf0b0576e6,117130612
mce_core/final.v,netlist,final,flow/core/5_1_finish.tcl,C26,d9fc6239724e,81af9a90ec42,SIGNOFF PASS,27e1118b285c,13402796
mce_core/mce_core.lef,abstract,abstract,flow/core/views.tcl,C26,d9fc6239724e,81af9a90ec42,SIGNOFF PASS,03c06b369cc5,83069
mce_core/mce_core_fast.lib,timing,abstract,flow/core/views.tcl,C26,d9fc6239724e,81af9a90ec42,SIGNOFF PASS,6673b1f1d5e6,1103176
mce_core/mce_core_slow.lib,timing,abstract,flow/core/views.tcl,C26,d9fc6239724e,81af9a90ec42,SIGNOFF PASS,d31f47b636b0,1089596
mce_core/mce_core_typical.lib,timing,abstract,flow/core/views.tcl,C26,d9fc6239724e,81af9a90ec42,SIGNOFF PASS,750ded8acaee,1104089
mce_core/final_fast.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C26,d9fc6239724e,81af9a90ec42,SIGNOFF PASS,3b01f09f0c7c,148469753
mce_core/final_slow.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C26,d9fc6239724e,81af9a90ec42,SIGNOFF PASS,3b01f09f0c7c,148469753
mce_core/final_typical.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C26,d9fc6239724e,81af9a90ec42,SIGNOFF PASS,3b01f09f0c7c,148469753
mce_core/mce_core_func.sdc,constraints,handoff,committed in constraints/,C26,d9fc6239724e,81af9a90ec42,SIGNOFF PASS,35dfae2c39aa,3361
mce_core/mce_core_shift.sdc,constraints,handoff,committed in constraints/,C26,d9fc6239724e,81af9a90ec42,SIGNOFF PASS,14b6b9b67a63,2846
mce_cluster/final.gds,layout with the cores merged,cluster_gds,flow/cluster/stream.py,T21,d9fc6239724e,17e87a2f61f3,SIGNOFF OPEN,1178bd05d564,245726824
mce_cluster/final.v,netlist,cluster_final,flow/cluster/6_final.tcl,T21,d9fc6239724e,17e87a2f61f3,SIGNOFF OPEN,ea0411ebd557,17693490
mce_cluster/mce_cluster.lef,abstract,cluster_views,flow/cluster/views.tcl,T21,d9fc6239724e,17e87a2f61f3,SIGNOFF OPEN,40796f9f509c,125374
mce_cluster/mce_cluster_fast.lib,timing,cluster_views,flow/cluster/views.tcl,T21,d9fc6239724e,17e87a2f61f3,SIGNOFF OPEN,bf4628da0d90,1498026
mce_cluster/mce_cluster_slow.lib,timing,cluster_views,flow/cluster/views.tcl,T21,d9fc6239724e,17e87a2f61f3,SIGNOFF OPEN,a10af29ee018,1408469
mce_cluster/mce_cluster_typical.lib,timing,cluster_views,flow/cluster/views.tcl,T21,d9fc6239724e,17e87a2f61f3,SIGNOFF OPEN,410de1fdf230,1473054
mce_cluster/final_fast.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T21,d9fc6239724e,17e87a2f61f3,SIGNOFF OPEN,408484bd8569,163146232
mce_cluster/final_slow.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T21,d9fc6239724e,17e87a2f61f3,SIGNOFF OPEN,408484bd8569,163146232
mce_cluster/final_typical.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T21,d9fc6239724e,17e87a2f61f3,SIGNOFF OPEN,408484bd8569,163146232
mce_cluster/mce_cluster_func.sdc,constraints,handoff,committed in constraints/,T21,d9fc6239724e,17e87a2f61f3,SIGNOFF OPEN,cefd35f1b78c,3912
mce_cluster/mce_cluster_shift.sdc,constraints,handoff,committed in constraints/,T21,d9fc6239724e,17e87a2f61f3,SIGNOFF OPEN,956446de2c5f,4575

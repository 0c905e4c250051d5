file,view,make_target,generator,run,commit,database_sha256,signoff,file_sha256,bytes
mce_core/final.gds,layout,gds,flow/core/stream.py,C29,740b052a2613,e4b9fb0bc339,SIGNOFF PASS,d543d445344d,118670626
mce_core/final.v,netlist,final,flow/core/5_1_finish.tcl,C29,740b052a2613,e4b9fb0bc339,SIGNOFF PASS,68b574398b43,13881433
mce_core/mce_core.lef,abstract,abstract,flow/core/views.tcl,C29,740b052a2613,e4b9fb0bc339,SIGNOFF PASS,03c06b369cc5,83069
mce_core/mce_core_fast.lib,timing,abstract,flow/core/views.tcl,C29,740b052a2613,e4b9fb0bc339,SIGNOFF PASS,8e40609babb7,1115149
mce_core/mce_core_slow.lib,timing,abstract,flow/core/views.tcl,C29,740b052a2613,e4b9fb0bc339,SIGNOFF PASS,d6acbe833646,1113879
mce_core/mce_core_typical.lib,timing,abstract,flow/core/views.tcl,C29,740b052a2613,e4b9fb0bc339,SIGNOFF PASS,c08e469587aa,1132120
mce_core/final_fast.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C29,740b052a2613,e4b9fb0bc339,SIGNOFF PASS,01aa967bba10,151038704
mce_core/final_slow.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C29,740b052a2613,e4b9fb0bc339,SIGNOFF PASS,01aa967bba10,151038704
mce_core/final_typical.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C29,740b052a2613,e4b9fb0bc339,SIGNOFF PASS,01aa967bba10,151038704
mce_core/mce_core_func.sdc,constraints,handoff,committed in constraints/,C29,740b052a2613,e4b9fb0bc339,SIGNOFF PASS,35dfae2c39aa,3361
mce_core/mce_core_shift.sdc,constraints,handoff,committed in constraints/,C29,740b052a2613,e4b9fb0bc339,SIGNOFF PASS,14b6b9b67a63,2846
mce_cluster/final.gds,layout with the cores merged,cluster_gds,flow/cluster/stream.py,T22,740b052a2613,6551f1c9d940,SIGNOFF OPEN,426717ce41c2,248410092
mce_cluster/final.v,netlist,cluster_final,flow/cluster/6_final.tcl,T22,740b052a2613,6551f1c9d940,SIGNOFF OPEN,f71f0a4d92f6,17717497
mce_cluster/mce_cluster.lef,abstract,cluster_views,flow/cluster/views.tcl,T22,740b052a2613,6551f1c9d940,SIGNOFF OPEN,40796f9f509c,125374
mce_cluster/mce_cluster_fast.lib,timing,cluster_views,flow/cluster/views.tcl,T22,740b052a2613,6551f1c9d940,SIGNOFF OPEN,42ccaea32faa,1505906
mce_cluster/mce_cluster_slow.lib,timing,cluster_views,flow/cluster/views.tcl,T22,740b052a2613,6551f1c9d940,SIGNOFF OPEN,196433e2aa92,1467096
mce_cluster/mce_cluster_typical.lib,timing,cluster_views,flow/cluster/views.tcl,T22,740b052a2613,6551f1c9d940,SIGNOFF OPEN,1fd437136c00,1514448
mce_cluster/final_fast.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T22,740b052a2613,6551f1c9d940,SIGNOFF OPEN,70914f58de26,164801653
mce_cluster/final_slow.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T22,740b052a2613,6551f1c9d940,SIGNOFF OPEN,70914f58de26,164801653
mce_cluster/final_typical.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T22,740b052a2613,6551f1c9d940,SIGNOFF OPEN,70914f58de26,164801653
mce_cluster/mce_cluster_func.sdc,constraints,handoff,committed in constraints/,T22,740b052a2613,6551f1c9d940,SIGNOFF OPEN,cefd35f1b78c,3912
mce_cluster/mce_cluster_shift.sdc,constraints,handoff,committed in constraints/,T22,740b052a2613,6551f1c9d940,SIGNOFF OPEN,956446de2c5f,4575

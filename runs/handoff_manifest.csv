file,view,make_target,generator,run,commit,database_sha256,signoff,file_sha256,bytes
mce_core/final.gds,layout,gds,flow/core/stream.py,C34,f8c4000afe99+changes,5644c3a85dca,SIGNOFF OPEN,b5838438e2d2,128477458
mce_core/final.v,netlist,final,flow/core/5_1_finish.tcl,C34,f8c4000afe99+changes,5644c3a85dca,SIGNOFF OPEN,55d4d35ff7cc,14714359
mce_core/mce_core.lef,abstract,abstract,flow/core/views.tcl,C34,f8c4000afe99+changes,5644c3a85dca,SIGNOFF OPEN,03c06b369cc5,83069
mce_core/mce_core_fast.lib,timing,abstract,flow/core/views.tcl,C34,f8c4000afe99+changes,5644c3a85dca,SIGNOFF OPEN,0693a9617af2,1120719
mce_core/mce_core_slow.lib,timing,abstract,flow/core/views.tcl,C34,f8c4000afe99+changes,5644c3a85dca,SIGNOFF OPEN,b1918fe080ee,1099121
mce_core/mce_core_typical.lib,timing,abstract,flow/core/views.tcl,C34,f8c4000afe99+changes,5644c3a85dca,SIGNOFF OPEN,a2211a8d0333,1116554
mce_core/final_fast.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C34,f8c4000afe99+changes,5644c3a85dca,SIGNOFF OPEN,6ece347771bf,164244051
mce_core/final_slow.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C34,f8c4000afe99+changes,5644c3a85dca,SIGNOFF OPEN,6ece347771bf,164244051
mce_core/final_typical.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C34,f8c4000afe99+changes,5644c3a85dca,SIGNOFF OPEN,6ece347771bf,164244051
mce_core/mce_core_func.sdc,constraints,handoff,committed in constraints/,C34,f8c4000afe99+changes,5644c3a85dca,SIGNOFF OPEN,35dfae2c39aa,3361
mce_core/mce_core_shift.sdc,constraints,handoff,committed in constraints/,C34,f8c4000afe99+changes,5644c3a85dca,SIGNOFF OPEN,14b6b9b67a63,2846
mce_cluster/final.gds,layout with the cores merged,cluster_gds,flow/cluster/stream.py,T23,f8c4000afe99+changes,8ddc02391309,SIGNOFF FAIL,bc0312d9993d,255677956
mce_cluster/final.v,netlist,cluster_final,flow/cluster/6_final.tcl,T23,f8c4000afe99+changes,8ddc02391309,SIGNOFF FAIL,026947c87a50,17793579
mce_cluster/mce_cluster.lef,abstract,cluster_views,flow/cluster/views.tcl,T23,f8c4000afe99+changes,8ddc02391309,SIGNOFF FAIL,40796f9f509c,125374
mce_cluster/mce_cluster_fast.lib,timing,cluster_views,flow/cluster/views.tcl,T23,f8c4000afe99+changes,8ddc02391309,SIGNOFF FAIL,7d88ef4cd71e,1507237
mce_cluster/mce_cluster_slow.lib,timing,cluster_views,flow/cluster/views.tcl,T23,f8c4000afe99+changes,8ddc02391309,SIGNOFF FAIL,777b40d4eba1,1419096
mce_cluster/mce_cluster_typical.lib,timing,cluster_views,flow/cluster/views.tcl,T23,f8c4000afe99+changes,8ddc02391309,SIGNOFF FAIL,4fc9f579a300,1491774
mce_cluster/final_fast.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T23,f8c4000afe99+changes,8ddc02391309,SIGNOFF FAIL,2749bb18d3c1,160244701
mce_cluster/final_slow.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T23,f8c4000afe99+changes,8ddc02391309,SIGNOFF FAIL,2749bb18d3c1,160244701
mce_cluster/final_typical.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T23,f8c4000afe99+changes,8ddc02391309,SIGNOFF FAIL,2749bb18d3c1,160244701
mce_cluster/mce_cluster_func.sdc,constraints,handoff,committed in constraints/,T23,f8c4000afe99+changes,8ddc02391309,SIGNOFF FAIL,cefd35f1b78c,3912
mce_cluster/mce_cluster_shift.sdc,constraints,handoff,committed in constraints/,T23,f8c4000afe99+changes,8ddc02391309,SIGNOFF FAIL,956446de2c5f,4575

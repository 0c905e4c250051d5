file,view,make_target,generator,run,commit,database_sha256,signoff,file_sha256,bytes
mce_core/final.gds,layout,gds,flow/core/stream.py,C37,7ff873487895+changes,122eb0bb1b9c,SIGNOFF OPEN,2b40d82fe883,128423174
mce_core/final.v,netlist,final,flow/core/5_1_finish.tcl,C37,7ff873487895+changes,122eb0bb1b9c,SIGNOFF OPEN,abdd66ba0a2d,14877906
mce_core/mce_core.lef,abstract,abstract,flow/core/views.tcl,C37,7ff873487895+changes,122eb0bb1b9c,SIGNOFF OPEN,03c06b369cc5,83069
mce_core/mce_core_fast.lib,timing,abstract,flow/core/views.tcl,C37,7ff873487895+changes,122eb0bb1b9c,SIGNOFF OPEN,475b4aa4fb23,1125966
mce_core/mce_core_slow.lib,timing,abstract,flow/core/views.tcl,C37,7ff873487895+changes,122eb0bb1b9c,SIGNOFF OPEN,6d4d348df478,1112709
mce_core/mce_core_typical.lib,timing,abstract,flow/core/views.tcl,C37,7ff873487895+changes,122eb0bb1b9c,SIGNOFF OPEN,a00bae2bf0d9,1123912
mce_core/final_fast.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C37,7ff873487895+changes,122eb0bb1b9c,SIGNOFF OPEN,df6d12c75d5c,163630258
mce_core/final_slow.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C37,7ff873487895+changes,122eb0bb1b9c,SIGNOFF OPEN,df6d12c75d5c,163630258
mce_core/final_typical.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C37,7ff873487895+changes,122eb0bb1b9c,SIGNOFF OPEN,df6d12c75d5c,163630258
mce_core/mce_core_func.sdc,constraints,handoff,committed in constraints/,C37,7ff873487895+changes,122eb0bb1b9c,SIGNOFF OPEN,35dfae2c39aa,3361
mce_core/mce_core_shift.sdc,constraints,handoff,committed in constraints/,C37,7ff873487895+changes,122eb0bb1b9c,SIGNOFF OPEN,14b6b9b67a63,2846
mce_cluster/final.gds,layout with the cores merged,cluster_gds,flow/cluster/stream.py,T25,7ff873487895+changes,84d180c580dc,SIGNOFF OPEN,12fb3f48fcd8,257151064
mce_cluster/final.v,netlist,cluster_final,flow/cluster/6_final.tcl,T25,7ff873487895+changes,84d180c580dc,SIGNOFF OPEN,0295a62de949,17687337
mce_cluster/mce_cluster.lef,abstract,cluster_views,flow/cluster/views.tcl,T25,7ff873487895+changes,84d180c580dc,SIGNOFF OPEN,40796f9f509c,125374
mce_cluster/mce_cluster_fast.lib,timing,cluster_views,flow/cluster/views.tcl,T25,7ff873487895+changes,84d180c580dc,SIGNOFF OPEN,f4c5598879b2,1514323
mce_cluster/mce_cluster_slow.lib,timing,cluster_views,flow/cluster/views.tcl,T25,7ff873487895+changes,84d180c580dc,SIGNOFF OPEN,b80dbe84174d,1474424
mce_cluster/mce_cluster_typical.lib,timing,cluster_views,flow/cluster/views.tcl,T25,7ff873487895+changes,84d180c580dc,SIGNOFF OPEN,c0a107b5fc45,1526983
mce_cluster/final_fast.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T25,7ff873487895+changes,84d180c580dc,SIGNOFF OPEN,2be1a4a8ad3a,163748211
mce_cluster/final_slow.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T25,7ff873487895+changes,84d180c580dc,SIGNOFF OPEN,2be1a4a8ad3a,163748211
mce_cluster/final_typical.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T25,7ff873487895+changes,84d180c580dc,SIGNOFF OPEN,2be1a4a8ad3a,163748211
mce_cluster/mce_cluster_func.sdc,constraints,handoff,committed in constraints/,T25,7ff873487895+changes,84d180c580dc,SIGNOFF OPEN,cefd35f1b78c,3912
mce_cluster/mce_cluster_shift.sdc,constraints,handoff,committed in constraints/,T25,7ff873487895+changes,84d180c580dc,SIGNOFF OPEN,956446de2c5f,4575

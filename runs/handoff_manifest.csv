file,view,make_target,generator,run,commit,database_sha256,signoff,file_sha256,bytes
mce_core/final.gds,layout,gds,flow/core/stream.py,C9,12cb4a9386e2,8266f2d06946,SIGNOFF OPEN,f2dea85e2340,109084278
mce_core/final.v,netlist,final,flow/core/5_1_finish.tcl,C9,12cb4a9386e2,8266f2d06946,SIGNOFF OPEN,1cc9ea9eceb5,13689565
mce_core/mce_core.lef,abstract,abstract,flow/core/views.tcl,C9,12cb4a9386e2,8266f2d06946,SIGNOFF OPEN,03c06b369cc5,83069
mce_core/mce_core_fast.lib,timing,abstract,flow/core/views.tcl,C9,12cb4a9386e2,8266f2d06946,SIGNOFF OPEN,5d93d9bd4cea,1101139
mce_core/mce_core_slow.lib,timing,abstract,flow/core/views.tcl,C9,12cb4a9386e2,8266f2d06946,SIGNOFF OPEN,aac8b90c7b85,1093159
mce_core/mce_core_typical.lib,timing,abstract,flow/core/views.tcl,C9,12cb4a9386e2,8266f2d06946,SIGNOFF OPEN,d15bf0f4d1d3,1098138
mce_core/final_fast.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C9,12cb4a9386e2,8266f2d06946,SIGNOFF OPEN,0670aa579200,138070025
mce_core/final_slow.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C9,12cb4a9386e2,8266f2d06946,SIGNOFF OPEN,0670aa579200,138070025
mce_core/final_typical.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C9,12cb4a9386e2,8266f2d06946,SIGNOFF OPEN,0670aa579200,138070025
mce_core/mce_core_func.sdc,constraints,handoff,committed in constraints/,C9,12cb4a9386e2,8266f2d06946,SIGNOFF OPEN,ba36d6843733,2395
mce_core/mce_core_shift.sdc,constraints,handoff,committed in constraints/,C9,12cb4a9386e2,8266f2d06946,SIGNOFF OPEN,a233fa0f1474,2272
mce_cluster/final.gds,layout with the cores merged,cluster_gds,flow/cluster/stream.py,T13,12cb4a9386e2,5c29b158fc1d,SIGNOFF OPEN,eee80d66413b,238744150
mce_cluster/final.v,netlist,cluster_final,flow/cluster/6_final.tcl,T13,12cb4a9386e2,5c29b158fc1d,SIGNOFF OPEN,3b89ccc59d26,17801577
mce_cluster/mce_cluster.lef,abstract,cluster_views,flow/cluster/views.tcl,T13,12cb4a9386e2,5c29b158fc1d,SIGNOFF OPEN,40796f9f509c,125374
mce_cluster/mce_cluster_fast.lib,timing,cluster_views,flow/cluster/views.tcl,T13,12cb4a9386e2,5c29b158fc1d,SIGNOFF OPEN,7fdd79fb7b3e,1497979
mce_cluster/mce_cluster_slow.lib,timing,cluster_views,flow/cluster/views.tcl,T13,12cb4a9386e2,5c29b158fc1d,SIGNOFF OPEN,93a4e09212c3,1438573
mce_cluster/mce_cluster_typical.lib,timing,cluster_views,flow/cluster/views.tcl,T13,12cb4a9386e2,5c29b158fc1d,SIGNOFF OPEN,93c27ea4e9d0,1492230
mce_cluster/final_fast.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T13,12cb4a9386e2,5c29b158fc1d,SIGNOFF OPEN,f43a25c569f1,164146727
mce_cluster/final_slow.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T13,12cb4a9386e2,5c29b158fc1d,SIGNOFF OPEN,f43a25c569f1,164146727
mce_cluster/final_typical.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T13,12cb4a9386e2,5c29b158fc1d,SIGNOFF OPEN,f43a25c569f1,164146727
mce_cluster/mce_cluster_func.sdc,constraints,handoff,committed in constraints/,T13,12cb4a9386e2,5c29b158fc1d,SIGNOFF OPEN,0c01b47c4540,3731
mce_cluster/mce_cluster_shift.sdc,constraints,handoff,committed in constraints/,T13,12cb4a9386e2,5c29b158fc1d,SIGNOFF OPEN,5a34d574dbcd,4394

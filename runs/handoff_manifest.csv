file,view,make_target,generator,run,commit,database_sha256,signoff,file_sha256,bytes
mce_core/final.gds,layout,gds,flow/core/stream.py,C11,b8737b58206b,a84635863b99,SIGNOFF PASS,96673cc14b32,121311764
mce_core/final.v,netlist,final,flow/core/5_1_finish.tcl,C11,b8737b58206b,a84635863b99,SIGNOFF PASS,cfbb184a8813,14261909
mce_core/mce_core.lef,abstract,abstract,flow/core/views.tcl,C11,b8737b58206b,a84635863b99,SIGNOFF PASS,03c06b369cc5,83069
mce_core/mce_core_fast.lib,timing,abstract,flow/core/views.tcl,C11,b8737b58206b,a84635863b99,SIGNOFF PASS,4fb819f689ba,1103692
mce_core/mce_core_slow.lib,timing,abstract,flow/core/views.tcl,C11,b8737b58206b,a84635863b99,SIGNOFF PASS,f350a10cf711,1101414
mce_core/mce_core_typical.lib,timing,abstract,flow/core/views.tcl,C11,b8737b58206b,a84635863b99,SIGNOFF PASS,1348934213e3,1109503
mce_core/final_fast.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C11,b8737b58206b,a84635863b99,SIGNOFF PASS,548a97661c15,154229933
mce_core/final_slow.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C11,b8737b58206b,a84635863b99,SIGNOFF PASS,548a97661c15,154229933
mce_core/final_typical.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C11,b8737b58206b,a84635863b99,SIGNOFF PASS,548a97661c15,154229933
mce_core/mce_core_func.sdc,constraints,handoff,committed in constraints/,C11,b8737b58206b,a84635863b99,SIGNOFF PASS,30a8a504dc15,2969
mce_core/mce_core_shift.sdc,constraints,handoff,committed in constraints/,C11,b8737b58206b,a84635863b99,SIGNOFF PASS,14b6b9b67a63,2846
mce_cluster/final.gds,layout with the cores merged,cluster_gds,flow/cluster/stream.py,T16,b8737b58206b,fcb4c95a6d7e,SIGNOFF OPEN,a7508c66e233,251339572
mce_cluster/final.v,netlist,cluster_final,flow/cluster/6_final.tcl,T16,b8737b58206b,fcb4c95a6d7e,SIGNOFF OPEN,9ed3534f94aa,17766630
mce_cluster/mce_cluster.lef,abstract,cluster_views,flow/cluster/views.tcl,T16,b8737b58206b,fcb4c95a6d7e,SIGNOFF OPEN,40796f9f509c,125374
mce_cluster/mce_cluster_fast.lib,timing,cluster_views,flow/cluster/views.tcl,T16,b8737b58206b,fcb4c95a6d7e,SIGNOFF OPEN,ded0b488362e,1492696
mce_cluster/mce_cluster_slow.lib,timing,cluster_views,flow/cluster/views.tcl,T16,b8737b58206b,fcb4c95a6d7e,SIGNOFF OPEN,84431af0e971,1465765
mce_cluster/mce_cluster_typical.lib,timing,cluster_views,flow/cluster/views.tcl,T16,b8737b58206b,fcb4c95a6d7e,SIGNOFF OPEN,cdc05c008d01,1505645
mce_cluster/final_fast.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T16,b8737b58206b,fcb4c95a6d7e,SIGNOFF OPEN,3aa832dd5965,165701726
mce_cluster/final_slow.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T16,b8737b58206b,fcb4c95a6d7e,SIGNOFF OPEN,3aa832dd5965,165701726
mce_cluster/final_typical.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T16,b8737b58206b,fcb4c95a6d7e,SIGNOFF OPEN,3aa832dd5965,165701726
mce_cluster/mce_cluster_func.sdc,constraints,handoff,committed in constraints/,T16,b8737b58206b,fcb4c95a6d7e,SIGNOFF OPEN,0c01b47c4540,3731
mce_cluster/mce_cluster_shift.sdc,constraints,handoff,committed in constraints/,T16,b8737b58206b,fcb4c95a6d7e,SIGNOFF OPEN,5a34d574dbcd,4394

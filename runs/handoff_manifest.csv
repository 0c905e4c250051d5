file,view,make_target,generator,run,commit,database_sha256,signoff,file_sha256,bytes
mce_core/final.gds,layout,gds,flow/core/stream.py,C23,683278ffa378,526cd9d38247,SIGNOFF PASS,a1329ee31cff,113146294
mce_core/final.v,netlist,final,flow/core/5_1_finish.tcl,C23,683278ffa378,526cd9d38247,SIGNOFF PASS,37c912c474c1,12949822
mce_core/mce_core.lef,abstract,abstract,flow/core/views.tcl,C23,683278ffa378,526cd9d38247,SIGNOFF PASS,03c06b369cc5,83069
mce_core/mce_core_fast.lib,timing,abstract,flow/core/views.tcl,C23,683278ffa378,526cd9d38247,SIGNOFF PASS,69770e17daa2,1165357
mce_core/mce_core_slow.lib,timing,abstract,flow/core/views.tcl,C23,683278ffa378,526cd9d38247,SIGNOFF PASS,e271164bfd6a,1141915
mce_core/mce_core_typical.lib,timing,abstract,flow/core/views.tcl,C23,683278ffa378,526cd9d38247,SIGNOFF PASS,a8e6fe1b5b49,1161324
mce_core/final_fast.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C23,683278ffa378,526cd9d38247,SIGNOFF PASS,eaf70426aa81,143060479
mce_core/final_slow.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C23,683278ffa378,526cd9d38247,SIGNOFF PASS,eaf70426aa81,143060479
mce_core/final_typical.spef,parasitics,signoff-core,signoff/mce_core.toml sign-off extraction from build/signoff/mce_core/parasitics,C23,683278ffa378,526cd9d38247,SIGNOFF PASS,eaf70426aa81,143060479
mce_core/mce_core_func.sdc,constraints,handoff,committed in constraints/,C23,683278ffa378,526cd9d38247,SIGNOFF PASS,35dfae2c39aa,3361
mce_core/mce_core_shift.sdc,constraints,handoff,committed in constraints/,C23,683278ffa378,526cd9d38247,SIGNOFF PASS,14b6b9b67a63,2846
mce_cluster/final.gds,layout with the cores merged,cluster_gds,flow/cluster/stream.py,T20,683278ffa378,37f47faa7eb4,SIGNOFF FAIL,c8cec9aa58d4,247617570
mce_cluster/final.v,netlist,cluster_final,flow/cluster/6_final.tcl,T20,683278ffa378,37f47faa7eb4,SIGNOFF FAIL,0a20a0db9518,18065195
mce_cluster/mce_cluster.lef,abstract,cluster_views,flow/cluster/views.tcl,T20,683278ffa378,37f47faa7eb4,SIGNOFF FAIL,40796f9f509c,125374
mce_cluster/mce_cluster_fast.lib,timing,cluster_views,flow/cluster/views.tcl,T20,683278ffa378,37f47faa7eb4,SIGNOFF FAIL,a90a7411a9e5,1508080
mce_cluster/mce_cluster_slow.lib,timing,cluster_views,flow/cluster/views.tcl,T20,683278ffa378,37f47faa7eb4,SIGNOFF FAIL,f10d3be34ee8,1421022
mce_cluster/mce_cluster_typical.lib,timing,cluster_views,flow/cluster/views.tcl,T20,683278ffa378,37f47faa7eb4,SIGNOFF FAIL,f5d7158bbc6a,1488353
mce_cluster/final_fast.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T20,683278ffa378,37f47faa7eb4,SIGNOFF FAIL,94f140064b2d,172734372
mce_cluster/final_slow.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T20,683278ffa378,37f47faa7eb4,SIGNOFF FAIL,94f140064b2d,172734372
mce_cluster/final_typical.spef,parasitics,signoff-cluster,signoff/mce_cluster.toml sign-off extraction from build/signoff/mce_cluster/parasitics,T20,683278ffa378,37f47faa7eb4,SIGNOFF FAIL,94f140064b2d,172734372
mce_cluster/mce_cluster_func.sdc,constraints,handoff,committed in constraints/,T20,683278ffa378,37f47faa7eb4,SIGNOFF FAIL,cefd35f1b78c,3912
mce_cluster/mce_cluster_shift.sdc,constraints,handoff,committed in constraints/,T20,683278ffa378,37f47faa7eb4,SIGNOFF FAIL,956446de2c5f,4575

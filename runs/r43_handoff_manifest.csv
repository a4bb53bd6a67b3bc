file,view,level,mode,corner,commit,run,basis,note,sha256
mms_port/mms_port.gds,layout,mms_port,-,-,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,routed database,"stream written without dates, the top with the partition's own stream under each instance",4d233bf75127cc02133fff1015c7b1404eb48486d0a29294ac331cfd7bd18671
mms_port/mms_port.lef,abstract,mms_port,-,-,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,routed database,,f43fa232d30cd44204ccacdf6701ff1ff7c11fb53f8c7a290c3be0d3184f01a5
mms_port/mms_port_slow.lib,timing model,mms_port,func,SS,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,routed database,"written in a session of its own from the functional constraints without the ports' driving cell, scan_en left free as in layout",896d7a2f939b215987ad5abb1ee72ce55bb3e9ebf8cfab9359d9c2e15107b59a
mms_port/mms_port_typical.lib,timing model,mms_port,func,TT,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,routed database,as the SS model,deb4c8bc7b9ec830d805548969c1952fe224f47c3217628bbc48e78c2a11342e
mms_port/mms_port_fast.lib,timing model,mms_port,func,FF,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,routed database,as the SS model,6314500df3f77a6be56a0bf1a0ff1a4404a1a04b656f98432a711362e2b2f076
mms_port/mms_port.v,netlist,mms_port,-,-,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,routed database,as routed,69ee927cc440120f25c02143b529e6d7ec9225b56514749edfe32a19a010eabe
mms_port/mms_port.spef,parasitics,mms_port,-,SS TT FF,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,routed database,"one SPEF for every corner, since the extraction rules hold a single model",a172bd1b21ad79b6e38c5f9b832cd9134f10bd257b029984e9b81a32f33b9c5c
mms_port/mms_port_func.sdc,constraints,mms_port,func,SS TT FF,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",797f1ad36d2b5c08ec79db7b3c6022cbcbcfeda7f3fa91f1f74805d27df0c3ef
mms_port/mms_port_shift.sdc,constraints,mms_port,shift,SS TT FF,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",876b3cf3718e28fd675a9146328fcc1f9517883ad08bc730446e107036bca99a
mms_top/mms_top.gds,layout,mms_top,-,-,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,"estimate: SRAMs drawn as their LEF abstracts (outline, pins, labels)","stream written without dates, the top with the partition's own stream under each instance",8861bde19d5c28e944caee706638fbb5c2f0cdb80ba8796ce688ce8676f007bd
mms_top/mms_top.lef,abstract,mms_top,-,-,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,routed database,,ca4d544771fbbf0ca523e22b3381a4af89886c1699493f8125b5e95ef0e462cc
mms_top/mms_top_slow.lib,timing model,mms_top,func,SS,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,"estimate: SRAM timing from typical-only views, derated by 10% each way","written in a session of its own from the functional constraints without the ports' driving cell, scan_en left free as in layout",cdec5bba8df74ae449e90df50748fdb7b34d3d332cd79710927847237d06c241
mms_top/mms_top_typical.lib,timing model,mms_top,func,TT,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,"estimate: SRAM timing from typical-only views, derated by 10% each way",as the SS model,40e993b07cbb5da3e5102ef4d6b2f5997c8b66f0db78ad1ba82e92344fe87b41
mms_top/mms_top_fast.lib,timing model,mms_top,func,FF,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,"estimate: SRAM timing from typical-only views, derated by 10% each way",as the SS model,d6303502a26b43004758d0c8712bc99ff295a8d6a305a71853d5a7aeede36022
mms_top/mms_top.v,netlist,mms_top,-,-,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,routed database,as routed,e154e311b13004da1678f1bc34f750cfd2b072a4d325ac911c5aef9eb3444589
mms_top/mms_top.spef,parasitics,mms_top,-,SS TT FF,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,routed database,"one SPEF for every corner, since the extraction rules hold a single model",5e0ca1fe5fc2fc63637673c865ed95b158295951fb3ca2daa0e323bd077d74b5
mms_top/mms_top_func.sdc,constraints,mms_top,func,SS TT FF,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",75cd0e55b3762d191bb7f7a24b6707d9792ad5b752cb00c6cd5f9dcbec5f3e67
mms_top/mms_top_shift.sdc,constraints,mms_top,shift,SS TT FF,67fbebce42fa51b77dfaff604fc48e6724654f45,r43,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",e6db37d586fa59b955e024e0d46a3c0e5e2f0bd665d389f061b8c4670444e56e
skew_schedule.csv,skew schedule,mms_port mms_top,func,SS FF,67fbebce42fa51b77dfaff604fc48e6724654f45,mms_port r43 mms_top r43,"routed database, estimate where its basis column says so","realized offsets, setup slack at SS and hold slack at FF of every scheduled sink",78bf6e9bf8432df0672b2a76711ef1b64f95e202a08a464d2e5fc4ee7c708226
hold_buffers.csv,hold buffers,mms_port mms_top,-,-,67fbebce42fa51b77dfaff604fc48e6724654f45,mms_port r43 mms_top r43,routed database,count and area of the hold buffers of each level,be78d42d640d527ff4bcb5c1d2a77c63eb0bf5dfe308cd75840922f41171cb6a

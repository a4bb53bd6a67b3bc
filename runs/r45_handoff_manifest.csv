file,view,level,mode,corner,commit,run,basis,note,sha256
mms_port/mms_port.gds,layout,mms_port,-,-,b6132e66aad10011fdc56a02f06235968b1e6882,r45,routed database,"stream written without dates, the top with the partition's own stream under each instance",0cf47edacaac6e41b9fc40eb83583d762d308daad11e3ddb620e19f1b99fcf7f
mms_port/mms_port.lef,abstract,mms_port,-,-,b6132e66aad10011fdc56a02f06235968b1e6882,r45,routed database,,f43fa232d30cd44204ccacdf6701ff1ff7c11fb53f8c7a290c3be0d3184f01a5
mms_port/mms_port_slow.lib,timing model,mms_port,func,SS,b6132e66aad10011fdc56a02f06235968b1e6882,r45,routed database,"written in a session of its own from the functional constraints without the ports' driving cell, scan_en left free as in layout",4be04671ce531954d51da4fc8982e5753f4e53cffb54ce69fa05c6eb79c7a405
mms_port/mms_port_typical.lib,timing model,mms_port,func,TT,b6132e66aad10011fdc56a02f06235968b1e6882,r45,routed database,as the SS model,c9a62b6052f1945a6ce9290df82105918a9cc068b2545ac3b8554e782802b04c
mms_port/mms_port_fast.lib,timing model,mms_port,func,FF,b6132e66aad10011fdc56a02f06235968b1e6882,r45,routed database,as the SS model,d5071c4acc0c497a04c528f3ba3506dca1c5eeb17b23b6985f08f0188613c0cd
mms_port/mms_port.v,netlist,mms_port,-,-,b6132e66aad10011fdc56a02f06235968b1e6882,r45,routed database,as routed,cb3aa2cd7585f938fefeb37bc3e9cb01e39e37626d59dbec255cefce2185a934
mms_port/mms_port.spef,parasitics,mms_port,-,SS TT FF,b6132e66aad10011fdc56a02f06235968b1e6882,r45,routed database,"one SPEF for every corner, since the extraction rules hold a single model",f477904ecfba67e9b374be90dc56218f60e72faa6011848d1c70d8b968f06df3
mms_port/mms_port_func.sdc,constraints,mms_port,func,SS TT FF,b6132e66aad10011fdc56a02f06235968b1e6882,r45,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",797f1ad36d2b5c08ec79db7b3c6022cbcbcfeda7f3fa91f1f74805d27df0c3ef
mms_port/mms_port_shift.sdc,constraints,mms_port,shift,SS TT FF,b6132e66aad10011fdc56a02f06235968b1e6882,r45,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",876b3cf3718e28fd675a9146328fcc1f9517883ad08bc730446e107036bca99a
mms_top/mms_top.gds,layout,mms_top,-,-,b6132e66aad10011fdc56a02f06235968b1e6882,r45,"estimate: SRAMs drawn as their LEF abstracts (outline, pins, labels)","stream written without dates, the top with the partition's own stream under each instance",e8cc2bc37de50da4e8bf5cb88ee0eb0c3c66451db651425bec690bfc1cb47410
mms_top/mms_top.lef,abstract,mms_top,-,-,b6132e66aad10011fdc56a02f06235968b1e6882,r45,routed database,,ca4d544771fbbf0ca523e22b3381a4af89886c1699493f8125b5e95ef0e462cc
mms_top/mms_top_slow.lib,timing model,mms_top,func,SS,b6132e66aad10011fdc56a02f06235968b1e6882,r45,"estimate: SRAM timing from typical-only views, derated by 10% each way","written in a session of its own from the functional constraints without the ports' driving cell, scan_en left free as in layout",2c45c6a52c4245f017015a12f9128ab6efb897b8316aa1b2bafaa22d9db00e00
mms_top/mms_top_typical.lib,timing model,mms_top,func,TT,b6132e66aad10011fdc56a02f06235968b1e6882,r45,"estimate: SRAM timing from typical-only views, derated by 10% each way",as the SS model,9af531c16c6649731dd61db56aade6e7d3d8112df2debcd65f0e5e216c3f161b
mms_top/mms_top_fast.lib,timing model,mms_top,func,FF,b6132e66aad10011fdc56a02f06235968b1e6882,r45,"estimate: SRAM timing from typical-only views, derated by 10% each way",as the SS model,27b28645d48a82216e93beb5532666c4de06e52ee1205b67a3153644aff17c2a
mms_top/mms_top.v,netlist,mms_top,-,-,b6132e66aad10011fdc56a02f06235968b1e6882,r45,routed database,as routed,b0d65783135b7071b051de605c9501cfcb1f7eb6cdaa02883e28d689c9c8372d
mms_top/mms_top.spef,parasitics,mms_top,-,SS TT FF,b6132e66aad10011fdc56a02f06235968b1e6882,r45,routed database,"one SPEF for every corner, since the extraction rules hold a single model",0438095a3c0d1b2072ed5a67e1b27b5d5ecc13e6b1027dbb0b1b08ff8cebdc11
mms_top/mms_top_func.sdc,constraints,mms_top,func,SS TT FF,b6132e66aad10011fdc56a02f06235968b1e6882,r45,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",75cd0e55b3762d191bb7f7a24b6707d9792ad5b752cb00c6cd5f9dcbec5f3e67
mms_top/mms_top_shift.sdc,constraints,mms_top,shift,SS TT FF,b6132e66aad10011fdc56a02f06235968b1e6882,r45,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",e6db37d586fa59b955e024e0d46a3c0e5e2f0bd665d389f061b8c4670444e56e
skew_schedule.csv,skew schedule,mms_port mms_top,func,SS FF,b6132e66aad10011fdc56a02f06235968b1e6882,mms_port r45 mms_top r45,"routed database, estimate where its basis column says so","realized offsets, setup slack at SS and hold slack at FF of every scheduled sink",5b8520f34de76a8235f773b897ed264154b72f2c1c0459f1b6a8728f0017ce46
hold_buffers.csv,hold buffers,mms_port mms_top,-,-,b6132e66aad10011fdc56a02f06235968b1e6882,mms_port r45 mms_top r45,routed database,count and area of the hold buffers of each level,27596cab4c7d1fab39ba271679272f359f537a52eeff177aaa8ac49165e06105

file,view,level,mode,corner,commit,run,basis,note,sha256
mms_port/mms_port.gds,layout,mms_port,-,-,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,routed database,"stream written without dates, the top with the partition's own stream under each instance",c18e517dd1ba1627025891b6e88e6f4510cb815df8dc49728a2e89145581f6ce
mms_port/mms_port.lef,abstract,mms_port,-,-,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,routed database,,f43fa232d30cd44204ccacdf6701ff1ff7c11fb53f8c7a290c3be0d3184f01a5
mms_port/mms_port_slow.lib,timing model,mms_port,func,SS,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,routed database,"written in a session of its own from the functional constraints without the ports' driving cell, scan_en left free as in layout",b888ff946cef61a81491ae87529852557a4dd51461277661bd22db5b2a05563d
mms_port/mms_port_typical.lib,timing model,mms_port,func,TT,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,routed database,as the SS model,6ceac07afd3f8184af21f892ae3c8dc55802764da70782406944ae59c3585a32
mms_port/mms_port_fast.lib,timing model,mms_port,func,FF,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,routed database,as the SS model,276095a6ac6502571e5b747d899ac2d3b91dad4cb5c6c0ed6e4f5ada26176556
mms_port/mms_port.v,netlist,mms_port,-,-,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,routed database,as routed,e83397f1d693a4e7ccf734fc5662cd91dadcd79f7f781c91e6e938f3999614aa
mms_port/mms_port.spef,parasitics,mms_port,-,SS TT FF,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,routed database,"one SPEF for every corner, since the extraction rules hold a single model",1340534338f727508572a4eae398ae79ac544c90751375cad52d5ca1f5b519a1
mms_port/mms_port_func.sdc,constraints,mms_port,func,SS TT FF,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",797f1ad36d2b5c08ec79db7b3c6022cbcbcfeda7f3fa91f1f74805d27df0c3ef
mms_port/mms_port_shift.sdc,constraints,mms_port,shift,SS TT FF,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",876b3cf3718e28fd675a9146328fcc1f9517883ad08bc730446e107036bca99a
mms_top/mms_top.gds,layout,mms_top,-,-,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,"estimate: SRAMs drawn as their LEF abstracts (outline, pins, labels)","stream written without dates, the top with the partition's own stream under each instance",38eb006250700bea7abbb577a1681e1fa76f49962c856ba6e78822164a87ea58
mms_top/mms_top.lef,abstract,mms_top,-,-,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,routed database,,ca4d544771fbbf0ca523e22b3381a4af89886c1699493f8125b5e95ef0e462cc
mms_top/mms_top_slow.lib,timing model,mms_top,func,SS,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,"estimate: SRAM timing from typical-only views, derated by 10% each way","written in a session of its own from the functional constraints without the ports' driving cell, scan_en left free as in layout",c805dde87aa2371b2472844d9afd544b32fb03be715332be8d448d13978f491a
mms_top/mms_top_typical.lib,timing model,mms_top,func,TT,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,"estimate: SRAM timing from typical-only views, derated by 10% each way",as the SS model,57ec36614a0bfbb125a85ad15b07de2b4109a9b37c4cb72fe79f69dd88ab2293
mms_top/mms_top_fast.lib,timing model,mms_top,func,FF,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,"estimate: SRAM timing from typical-only views, derated by 10% each way",as the SS model,17ae18f12aad34eb4b4fdd78641a960c3f5a2293afa8f318593a56ef71084327
mms_top/mms_top.v,netlist,mms_top,-,-,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,routed database,as routed,df3b17e33423a03799fe3ffacc6798ae93d316411a8cd2c3a336cefa88cafbe5
mms_top/mms_top.spef,parasitics,mms_top,-,SS TT FF,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,routed database,"one SPEF for every corner, since the extraction rules hold a single model",c2ecf44f12b14f684c46d778706be3d04ef559903cfebc23619a97e995cbe98d
mms_top/mms_top_func.sdc,constraints,mms_top,func,SS TT FF,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",75cd0e55b3762d191bb7f7a24b6707d9792ad5b752cb00c6cd5f9dcbec5f3e67
mms_top/mms_top_shift.sdc,constraints,mms_top,shift,SS TT FF,7f9c5296122772fd242ec6f4baba1a2e6add061e,r38,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",e6db37d586fa59b955e024e0d46a3c0e5e2f0bd665d389f061b8c4670444e56e
skew_schedule.csv,skew schedule,mms_port mms_top,func,SS FF,7f9c5296122772fd242ec6f4baba1a2e6add061e,mms_port r38 mms_top r38,"routed database, estimate where its basis column says so","realized offsets, setup slack at SS and hold slack at FF of every scheduled sink",7069c6e9b8ee374be6e5c3afaf841676983805bf5c85d673fa16f16bb0d954cf
hold_buffers.csv,hold buffers,mms_port mms_top,-,-,7f9c5296122772fd242ec6f4baba1a2e6add061e,mms_port r38 mms_top r38,routed database,count and area of the hold buffers of each level,b41b0274f29e47536a5c46b425d00712a493dec51786860fcab5ae7dc0674577

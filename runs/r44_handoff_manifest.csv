file,view,level,mode,corner,commit,run,basis,note,sha256
mms_port/mms_port.gds,layout,mms_port,-,-,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,routed database,"stream written without dates, the top with the partition's own stream under each instance",269b0394213ae7476bc0c8d01f6e1fa42d0c9778ba5ee3516e3ee2e0542506d3
mms_port/mms_port.lef,abstract,mms_port,-,-,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,routed database,,f43fa232d30cd44204ccacdf6701ff1ff7c11fb53f8c7a290c3be0d3184f01a5
mms_port/mms_port_slow.lib,timing model,mms_port,func,SS,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,routed database,"written in a session of its own from the functional constraints without the ports' driving cell, scan_en left free as in layout",b11ae5cf2304bbee532b99711565eae173189d38e670a19e4891aaa724a6f03b
mms_port/mms_port_typical.lib,timing model,mms_port,func,TT,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,routed database,as the SS model,7f30ebab4df32dfa4544f06e5f369fdcb7276b7f38c8ec46e41ed1c30560216a
mms_port/mms_port_fast.lib,timing model,mms_port,func,FF,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,routed database,as the SS model,5189713c4c6086a0ced6573131537cfdb72b4500b1e853e66942d5a3e5bd8f13
mms_port/mms_port.v,netlist,mms_port,-,-,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,routed database,as routed,e01a0442026f30753e5caf0de3a092b2964957770b154f84d9f524a2ac057229
mms_port/mms_port.spef,parasitics,mms_port,-,SS TT FF,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,routed database,"one SPEF for every corner, since the extraction rules hold a single model",759b57f4e7805c2c654839f851b75480b71db41f22ad09e878813e550134a47f
mms_port/mms_port_func.sdc,constraints,mms_port,func,SS TT FF,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",797f1ad36d2b5c08ec79db7b3c6022cbcbcfeda7f3fa91f1f74805d27df0c3ef
mms_port/mms_port_shift.sdc,constraints,mms_port,shift,SS TT FF,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",876b3cf3718e28fd675a9146328fcc1f9517883ad08bc730446e107036bca99a
mms_top/mms_top.gds,layout,mms_top,-,-,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,"estimate: SRAMs drawn as their LEF abstracts (outline, pins, labels)","stream written without dates, the top with the partition's own stream under each instance",17e56732ac3cd0d0260f96a70563e559bf803f622dee0400375ebd14a1e82531
mms_top/mms_top.lef,abstract,mms_top,-,-,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,routed database,,ca4d544771fbbf0ca523e22b3381a4af89886c1699493f8125b5e95ef0e462cc
mms_top/mms_top_slow.lib,timing model,mms_top,func,SS,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,"estimate: SRAM timing from typical-only views, derated by 10% each way","written in a session of its own from the functional constraints without the ports' driving cell, scan_en left free as in layout",6c7d75c0931451a0fef70218be06b5e10ba4aff849b39de25e03b85f0143934e
mms_top/mms_top_typical.lib,timing model,mms_top,func,TT,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,"estimate: SRAM timing from typical-only views, derated by 10% each way",as the SS model,6c2812354dfa7c810f1407e35d788aa6c5eff56eb406b96aee4216273322ff74
mms_top/mms_top_fast.lib,timing model,mms_top,func,FF,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,"estimate: SRAM timing from typical-only views, derated by 10% each way",as the SS model,176f38ae2ecb23f5971e4dccdcd2efca6d7bde97865db452e0839d45476d8e14
mms_top/mms_top.v,netlist,mms_top,-,-,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,routed database,as routed,9ab1000a0b8a2faf118b051e6d48e3dac95035d0c415eb58baef53bbd64b3e54
mms_top/mms_top.spef,parasitics,mms_top,-,SS TT FF,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,routed database,"one SPEF for every corner, since the extraction rules hold a single model",9ad13a1759703b06573403fffc4cdce6ee09a1819834f7fc13c9789f5a5114de
mms_top/mms_top_func.sdc,constraints,mms_top,func,SS TT FF,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",75cd0e55b3762d191bb7f7a24b6707d9792ad5b752cb00c6cd5f9dcbec5f3e67
mms_top/mms_top_shift.sdc,constraints,mms_top,shift,SS TT FF,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,r44,routed database,"sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide",e6db37d586fa59b955e024e0d46a3c0e5e2f0bd665d389f061b8c4670444e56e
skew_schedule.csv,skew schedule,mms_port mms_top,func,SS FF,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,mms_port r44 mms_top r44,"routed database, estimate where its basis column says so","realized offsets, setup slack at SS and hold slack at FF of every scheduled sink",bd89e9d0e44735f084b2f761fe6a78b7716489bb77e4a89bf8cea20ccf4aff7b
hold_buffers.csv,hold buffers,mms_port mms_top,-,-,abc5247d387e79cdaf5afa3215ee85fd48bcdc05,mms_port r44 mms_top r44,routed database,count and area of the hold buffers of each level,860aa7fa88beee60f6ed17adb773d8c5789cdd42020bd959690e2365bbb6d96d

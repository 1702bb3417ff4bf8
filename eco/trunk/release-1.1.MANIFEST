085a2aff7f4aca2e3772271f51d8d68e6c4d1721e2b854a7ea3709ba6026b311  awg_top.def
8fc42dc69a06205d148f8fda5ae2d4e2e37bb7d4155b59f00b78e73962dcf651  awg_top.gds
1d5dcf7275a6c62a3f39a8508d16795c00488d8e16e22689aae4e6b461d28e9d  awg_top.lef
4dde46675e757c01b0e0a7097552ac1352f79c103e43b3edc7c8dccbf5a4928d  awg_top.odb
bc1259852deba392b2798f99540878459e7a1d2842abca3103ae86bf1d40e177  awg_top.spef
bb9c99e70d8503409520f27e66bd1e5b72869cadadb243e7b1179adf5ae63fb1  awg_top.v
38d625359ae0643490be1774dabb238424a1c18c87c83dac5f3ebf079032be36  awg_top_ff.lib
63b298a14f942c41d406da927197a19f4b88e1a2b212dc9fe5364a60526f0391  awg_top_ss.lib
5f3ed5a558715df3b573dc08ce35230598c025aecc85630fb28daa2754522c2d  awg_top_tt.lib
356267baf13c1a848c9bc5936c55884bc14e5ea36b4ee84e9338fffa9b26a7a1  constraints/common.sdc
61d3c90b52fca6b3d4521aec033745619a9144700e636aba47723ac6259a96b6  constraints/f1.sdc
f525811a0053d61bf18bb4aea8bfb61016adc7d30ba5280155c6a96933bfe586  constraints/f2.sdc
a0cb5d30fc6898bb03f82049ee27fffa3110a972a05b1d87b223ec28ddb4d9bf  constraints/s.sdc

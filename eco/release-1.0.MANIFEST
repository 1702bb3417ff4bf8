1566906cc9d70222aeb85d3ab738004125c465ea8c6d8876778b11dec9ac9a44  awg_top.def
98ebca92dd8de8d1955e73c860c877161d69de174ca42b30fb61333e815d0c1f  awg_top.gds
1d5dcf7275a6c62a3f39a8508d16795c00488d8e16e22689aae4e6b461d28e9d  awg_top.lef
c8459dbf7880d3a1702b82704b218f1d760735a26cb03c7ed079585e6d6b9bc0  awg_top.odb
9c5b7eb19020dfe1223ffacf23c436e21e4f2e8ae2d02342d50f7e8cd2f38fe8  awg_top.spef
2db1bba2bc92aeda17e77e3df41e561825395a856b511efc308d090a6f893462  awg_top.v
33f52d1c8016ce043d744fc41c56b576b17bd12b8a136e487ee000ad59330f49  awg_top_ff.lib
cd572205de00411a36320fdd69b23a25aa30a93c4cd035b48ed0bdb90394d95c  awg_top_ss.lib
b4eadfed4f2501430b1dec0b046be472ec234131dfda10b160113399f736b8e6  awg_top_tt.lib
356267baf13c1a848c9bc5936c55884bc14e5ea36b4ee84e9338fffa9b26a7a1  constraints/common.sdc
61d3c90b52fca6b3d4521aec033745619a9144700e636aba47723ac6259a96b6  constraints/f1.sdc
f525811a0053d61bf18bb4aea8bfb61016adc7d30ba5280155c6a96933bfe586  constraints/f2.sdc
a0cb5d30fc6898bb03f82049ee27fffa3110a972a05b1d87b223ec28ddb4d9bf  constraints/s.sdc

bebb289426c575f595f7761b353ab82d5475aa5961748da220dcceda98ceaaf0  awg_top.gds

top_03_narrow_strips: strips sized for a 30% growth
===================================================

The partition abstract had grown to 309.744 x 235.44 um, which gave a die of 657.18 x 498.96 um
(1.32:1). The strips were sized for the synthesized cell area grown by 30%, at 50% density:
15.0 um west and 14.7 um east.

``repair_design`` inserted 21,694 buffers in 5,239 nets besides the 11,409 port buffers, and
after legalization the slow-corner setup slack in mode func was -1,296 ps, with 3,614 failing
endpoints, all in the link stage (``u_link.bus_data``). The placement picture showed the east
strip full and the link stage spilled into the east half of the middle channel. The worst path
ran through four wire-repeater chains, about 1,800 um in all, between cells of one register
stage. Setup repair was stopped.

Decision: the strips are sized for a growth of 75%, which is what scan, port buffers and repair
added here. The east strip then takes 19.7 um.

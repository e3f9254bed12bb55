top_04_wider_strips: strips sized for a 75% growth
=================================================

The strips were sized for the synthesized cell area grown by 75%: 16.2 um west and 19.8 um
east, on a die of 663.552 x 498.96 um. The partition views came from one partition database
(``build/vrf_simd/7_place.odb``). The vertical channel came out at 8.016 um, because
``place_macro`` snapped the east column 0.088 um further out.

After ``repair_design`` (21,481 buffers in 5,382 nets) and legalization the top had 61,632 cells
and 6,753 um2 of cell area. The link stage stayed in the east strip, apart from a short spill into
the middle channel. Slow-corner setup in mode func was -1,081 ps (TNS -693,129 ps, 3,011 failing
endpoints), all in the link stage: the row return bus handshake from the partitions'
``ret_ready`` through the east partner's relay into ``u_link.mem_ret_ready``, ``turn``,
``held_valid`` and the 540-bit ``bus_data`` enable. Fast-corner hold with ideal clocks was
+0.2 ps. The paths are written up for the RTL.

Setup repair on all failing endpoints had not ended after 40 minutes and was stopped.

Decision: the channel is asked at 7.95 um, so that it stays under 8 um after snapping. Setup
repair is held to the worst endpoints. The flow's sessions now apply the platform's list of
unused cells, since repair had used ``HB1xp67`` hold buffers as repeaters.

top_01_routability: routability-driven global placement
=======================================================

The top was placed with the partition abstract of 288.144 x 235.44 um, on a die of 613.98 x
498.96 um with a west strip of 15.0 um and an east strip of 14.7 um, and with
``global_placement -density 0.60 -routability_driven``.

The cells take 6,482 um2 of 25,902 um2 of free area (25%). The router estimate found an
overflow of 1,654 at the first routability iteration and 829 at the best one, with the top 0.5%
of the tiles at 118% of their capacity. Each iteration inflated the cells further, to 15,541 um2,
and after the fourth the Nesterov iterations diverged (overflow rising from 0.63 back to 0.83
after 2,300 iterations), so the run was stopped.

Decision: the flow places with the density target alone (0.70) and leaves congestion to be
judged at global routing. The strips cannot hold the inflation that the placer asks for.

# Full-design place and route, runs 2 and 3 (stopped) and a router trial

Runs 2 and 3 were started on the committed tree after the beam path's
record FIFO head was registered (run 2) and after the merger and snapshot
were connected (run 3), each on seed 1 with the static placer. Both were
stopped during routing because the units had changed again under timing
work by then, so neither gave a routed result. Their placement estimates
are the only figures they left.

| Clock | Run 1 placement estimate | Run 2 placement estimate | Run 3 placement estimate |
|---|---|---|---|
| link | 135.0 MHz | 137.6 MHz | 130.7 MHz |
| core | 61.1 MHz | 73.6 MHz | 60.3 MHz |
| sdram | 53.9 MHz | 57.3 MHz | 69.0 MHz |
| eth_rx | 160.5 MHz | 177.8 MHz | 165.0 MHz |
| eth_tx | 177.7 MHz | 177.0 MHz | 127.2 MHz |
| tx | 98.5 MHz | 93.3 MHz | 92.2 MHz |

Run 3 synthesized to 39,770 LUT4 equivalents, 40,952 flip-flops, 157 DP16KD
and 131 MULT18X18D. Its router (router1) took 52 minutes to bring the
overused wires from 162,000 to 36,700 while other jobs shared the machine,
against 19 minutes to finish run 1.

The same placement was also routed with `--router router2` to see whether
it converges faster. Overuse fell from 25,000 to 5,600 in eleven
iterations and then rose again to 7,000 by iteration 17, so router2 was
stopped and the flow keeps router1.

## Not checked

No routed timing, crossing check or placement picture came from these
runs.

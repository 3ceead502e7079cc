# Delay quantum study

The study compares the bit-exact beam chain with the exact-delay
floating-point beamformer on single point targets, and it decided that the
quantum stays at T/64 and that the bar holds from 8 carrier cycles up. It
was run with `make qstudy-tables`, which is these two commands:

```
python3 model/qstudy.py --pulses 1 2 4 6 7 8 12 16 --output build/tables/qstudy_256.json
python3 model/qstudy.py --beams 280 --pulses 7 8 --quantum-pulses --output build/tables/qstudy_280.json
```

Each pulse length uses 819 targets: 21 ranges from 1 m to full range
(140, 150 and 160 m) times 13 azimuths from -65 to +65 degrees, at 1,400,
1,500 and 1,600 m/s. Every target is moved off its grid point by a random
fraction of a sample and of a beam (seed 1). Each target runs alone, with
no noise and no spreading loss, over a window of 13 beams and 20 to 32
samples around it. The two runs took 498 s and 136 s.

## Result

```
cycles  mode worst dB  mean dB beam  bin  worst at
     7  half    0.547    0.358    1    0  5.00 m -54.8 deg, misses the bar
     8  half    0.377    0.269    1    0  5.00 m -54.8 deg, meets the bar
     8  full    0.950    0.770    1    0  125.00 m -54.8 deg, misses the bar
     8   q64    0.139    0.052    1    0  5.00 m -54.8 deg, meets the bar
```

| Pulse (cycles) | Beams | 5 µs grid, worst / mean (dB) | 10 µs grid, worst / mean (dB) | Nearest sample, worst / mean (dB) |
|---|---|---|---|---|
| 1 | 256 | 1.416 / 0.881 | 2.359 / 1.731 | 1.635 / 0.969 |
| 2 | 256 | 1.340 / 0.833 | 2.279 / 1.665 | 1.594 / 0.933 |
| 4 | 256 | 1.064 / 0.656 | 1.951 / 1.414 | 1.365 / 0.792 |
| 6 | 256 | 0.736 / 0.464 | 1.495 / 1.110 | 1.124 / 0.624 |
| 7 | 256 | 0.547 / 0.358 | 1.222 / 0.935 | 0.968 / 0.525 |
| 7 | 280 | 0.562 / 0.359 | 1.236 / 0.935 | 0.885 / 0.524 |
| 8 | 256 | 0.377 / 0.269 | 0.950 / 0.770 | 0.769 / 0.429 |
| 8 | 280 | 0.435 / 0.269 | 1.016 / 0.771 | 0.689 / 0.429 |
| 12 | 256 | 0.319 / 0.143 | 0.596 / 0.399 | 0.418 / 0.234 |
| 16 | 256 | 0.263 / 0.123 | 0.489 / 0.285 | 0.319 / 0.177 |

The design (5 µs grid) keeps every peak within one beam and one bin of
the exact beamformer at every pulse length, and in the same bin from
6 cycles up. Interpolating straight
between 10 µs samples had been estimated to lose about 1.2 dB on a 20 µs
pulse. It loses 0.95 dB at worst on 256 beams and 1.02 dB on 280, against
0.38 and 0.44 dB on the 5 µs grid. Rounding to the nearest sample, which
the design review estimated at 0.4 to 0.6 dB, loses 0.43 dB on average and
0.77 dB at worst, and it moves some peaks by one bin.

The quantum on its own was measured on the 8-cycle pulse by rounding the
exact beamformer's delays and keeping its cubic interpolation.

| Quantum | Phase step | Worst loss (dB) | Mean loss (dB) | Largest beam offset |
|---|---|---|---|---|
| T/16 (625 ns) | 90° | 2.943 | 0.880 | 2 |
| T/32 (312.5 ns) | 45° | 0.368 | 0.206 | 1 |
| T/64 (156.25 ns) | 22.5° | 0.139 | 0.052 | 1 |
| T/128 (78.1 ns) | 11.25° | 0.044 | 0.013 | 1 |

## Cause of the loss on short pulses

The bar is missed below 8 cycles, and the quantum is not the cause. A
short pulse leaves the down-converter with energy out to its 50 kHz
cutoff, and a linear interpolation halfway between samples 5 µs apart
passes 50 kHz at only 0.71 of its amplitude. The exact beamformer
interpolates a 16-times oversampled signal and loses nothing there. A
finer half-sample grid or a longer interpolator in the engines would
lower it, but that changes the beam engines and their multiplier budget,
so nothing was changed. The bar is stated for pulses of 8 cycles and
longer, which includes the default `PULSE_CYCLES`, and shorter pulses
remain a known weakness. The 280-beam fan at 8 cycles meets the bar with
a margin of only 0.065 dB.

The worst targets of most runs lie near -54.8 degrees. They are the same
target with the same random offsets at each sound speed, and their loss is
about 0.1 dB above the mean.

## Not run

- Noise, spreading loss and several targets in one window were not
  studied. `make test-tables` runs one target of the study as a check.
- The exact beamformer uses the down-converter's own taps, so the
  comparison does not see a loss that the filter shares with it.
- Targets lie only in the azimuth plane, and the projectors' steering
  delays are not modelled in the echo.
- The 280-beam fan was run at 7 and 8 cycles only, and the quantum sweep
  at 8 cycles on 256 beams only.
- At 1,400 m/s the stave pitch exceeds half a wavelength, and the grating
  lobe of a beam at 65 degrees lies at -74 degrees, outside the fan. No
  target was placed there.

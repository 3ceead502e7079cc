Delay tables and the delay quantum
==================================

The beam engines read every stave at a delay that the delay expander keeps
up to date from the segmented table in the active slot. You compute these
tables on the host with ``model/sonar/tables.py``, one for each sound
speed and beam count, and check them with ``model/sonar/loader.py`` before
you upload them.

Array and beams
---------------

The 64 staves lie along the column at a pitch of 1.875 mm, centred on the
array, so stave ``s`` is at ``x = (s - 31.5) × 1.875 mm``. The pitch is
half a wavelength at 1,500 m/s only. The projectors transmit from the row
centre, which is the array origin. Azimuth is measured from broadside in
the plane of the column and is positive toward stave 63.

The beams are spaced uniformly in sine over ±65 degrees, so beam ``b`` of
``B`` points at

``sin θ(b) = sin 65° × (2b - (B - 1)) / (B - 1)``

Beam 0 is at -65 degrees and beam ``B - 1`` at +65 degrees. The spacing is
0.00711 in sine for 256 beams and 0.00650 for 280. Uniform spacing in sine
keeps the number of beams per main lobe the same across the fan.

Baseband sample ``n`` of a ping is at range ``R(n) = n c T / 2`` from the
mark, with ``T`` = 10 µs and ``c`` from 1,400 to 1,600 m/s. Focusing
begins at ``N0``, the first sample at or beyond 1 m.

=========  ========  =============  ================
``c``      ``N0``    Range of N0    Last sample used
=========  ========  =============  ================
1,400 m/s  143       1.001 m        19,999
1,500 m/s  134       1.005 m        19,999
1,600 m/s  125       1.000 m        19,999
=========  ========  =============  ================

Delay codes
-----------

The focal point of beam ``b`` at sample ``n`` is ``P = R(n) (sin θ, cos θ)``.
The receive delay of stave ``s`` is

``τ = (|P - x_s| - R) / c``

and its code is ``floor(τ / q + 0.5) + 256`` with ``q = T / 64`` =
156.25 ns. A positive delay reads a later sample. The generator forms the
difference as ``(x² - 2 R x sin θ) / (|P - x_s| + R)`` to keep its
precision at 150 m. In this geometry ``τ`` never rises with range, and the
generator stops with an error if any code rises or falls by more than one
quantum between two samples. The largest fall in any table is one quantum a
sample, and the codes stay within 11 to 502.

Aperture and shading
--------------------

The receive aperture is centred on the array and grows in steps of two
staves. Aperture ``a`` holds staves ``31 - a`` to ``32 + a`` for ``a`` = 0
to 31, and entries 32 to 63 of the aperture table repeat the full aperture.
At each sample the table uses the widest aperture whose width
``(2a + 2) × 1.875 mm`` is at most ``R / F`` with the F-number ``F`` = 2.5.
The full aperture of 120 mm is reached at 0.3 m, so every production table
starts at ``N0`` with all 64 staves active and never changes its aperture.
The generator takes another F-number (``f_number``) when you want the
aperture to grow inside the focused range. At ``F`` = 25 it grows from
20 staves at 1 m to 64 at 3 m.

Each aperture has a Hamming window over its active staves, sampled at the
stave centres (``0.54 - 0.46 cos(2π (k + 0.5) / N)`` for active stave ``k``
of ``N``). The weights are scaled to a peak of 65,535 and are zero outside
the aperture.

Segment records
---------------

Every beam has a record at ``N0`` with the initial aperture and no
increment bits. After that a beam gets a record at every sample where the
code of one of its active staves falls or its aperture changes. Bit ``s``
is set when the code of stave ``s`` falls by one at that boundary. A stave
that joins the aperture gets no bit at its join sample, because its
initial code is already its code at that sample. Staves active at ``N0``
start from their code at ``N0``. The records are sorted by boundary and
then by beam, and the table's last boundary is that of its last record.

=====  =========  =======  ===================  =============  =========
Beams  ``c``      Records  Peak after ``N0``    Last boundary  Image
=====  =========  =======  ===================  =============  =========
256    1,400 m/s  28,200   154 at 162 (1.13 m)  19,920         516,736 B
256    1,500 m/s  26,314   158 at 139 (1.04 m)  19,806         486,560 B
256    1,600 m/s  24,790   164 at 126 (1.01 m)  19,907         462,176 B
280    1,400 m/s  30,902   172 at 150 (1.05 m)  19,986         559,968 B
280    1,500 m/s  28,736   166 at 137 (1.03 m)  19,253         525,312 B
280    1,600 m/s  27,142   174 at 134 (1.07 m)  19,900         499,808 B
=====  =========  =======  ===================  =============  =========

The boundary ``N0`` itself holds one record for every beam (256 or 280).
Every image fits its 1 MiB slot with room for about twice its records.

Short pings
~~~~~~~~~~~

The record stream of a ping must have left SDRAM, and the next ping's
initial delays must have loaded (about 20 samples), before the ping ends.
Otherwise the next ping is dropped. A full-range table needs until sample
1,561 to 2,247 to stream at the guaranteed rate, so for pings shorter than
about 2,300 samples you must end the table earlier with ``last_sample``.
The test cases with 512-sample pings use a last sample of 440, and their
streams end by sample 375 at the latest.

Loader checks and the prefetch model
------------------------------------

``loader.check`` returns the reason code of the first failing check in
the order of the interface specification, or 0. These details are fixed
by the model:

* A commit length above the slot or below the 64-byte header fails with
  reason 2 before the CRC is read.
* Reason 4 also covers an aperture entry whose last stave is above 63 and
  a beam's initial aperture that is not legal.
* Reason 7 also covers a record whose boundary is below ``N0``.
* Reserved fields are not checked.

The prefetch FIFO model holds 2,048 records and is full at the start of
sample ``N0 - 1``. During sample ``k`` the records of boundary ``k + 1``
leave first, and only then do the 150 records of that sample arrive, up to
the 2,048 that the FIFO holds. The table underflows when a boundary needs
more records than the FIFO holds at that point.

======  =========  =============  ==================  =====================
Beams   ``c``      Lowest level   Lowest passing      Smallest passing
                                  rate (2,048 deep)   depth (150 a sample)
======  =========  =============  ==================  =====================
256     1,400 m/s  1,792          87                  256
256     1,500 m/s  1,792          84                  256
256     1,600 m/s  1,766          83                  282
280     1,400 m/s  1,646          99                  402
280     1,500 m/s  1,662          96                  386
280     1,600 m/s  1,724          95                  324
======  =========  =============  ==================  =====================

The worst table, 280 beams at 1,400 m/s, falls to 1,646 records at
boundary 156 and would still pass at 99 records a sample, or with a FIFO
of 402 records at 150 a sample. The guaranteed rate therefore has a
margin of about 50 %, and the FIFO about five times its need.

The delay quantum
-----------------

The quantum ``q = T / 64`` was set against an exact-delay floating-point
beamformer (``model/sonar/exact.py``). That beamformer takes the same
int16 stave input, mixes and low-passes it with the down-converter's taps
at the full stave rate, reads each stave at its exact delay by cubic
interpolation of that 16-times oversampled signal, rotates it by the
exact carrier phase and applies the same aperture, weights, power
detection and 4-sample bins. The bit-exact chain is compared with it on
point targets from 1 m to full range (140 m, 150 m and 160 m), across the
fan up to ±65 degrees, at 1,400, 1,500 and 1,600 m/s. The bar is a peak
loss under 0.5 dB with the peak within one beam and one bin.

=========  =====  ==========  =========  ===============
Pulse      Beams  Worst loss  Mean loss  Largest offset
=========  =====  ==========  =========  ===============
7 cycles   256    0.547 dB    0.358 dB   1 beam, 0 bins
7 cycles   280    0.562 dB    0.359 dB   1 beam, 0 bins
8 cycles   256    0.377 dB    0.269 dB   1 beam, 0 bins
8 cycles   280    0.435 dB    0.269 dB   1 beam, 0 bins
12 cycles  256    0.319 dB    0.143 dB   1 beam, 0 bins
16 cycles  256    0.263 dB    0.123 dB   1 beam, 0 bins
=========  =====  ==========  =========  ===============

The bar holds for pulses of 8 carrier cycles (20 µs) and longer, which
includes the default ``PULSE_CYCLES``. Shorter pulses miss it (0.55 dB
at 7 cycles, 1.4 dB at one cycle), so ``PULSE_CYCLES`` refuses them.

Nearly all of the loss comes from the linear interpolation between
half-samples, not from the quantum. Rounding the delays to ``q`` alone,
with the exact beamformer's interpolation, loses at most 0.14 dB on an
8-cycle pulse (0.05 dB on average). The same chain with linear
interpolation straight between the 10 µs down-converter outputs loses up
to 0.95 dB on that pulse (1.02 dB at 280 beams), so the half-band midpoint
is needed to meet the bar.

Point-target cases
------------------

``model/make_cases.py`` writes the cases in ``tests/cases``, and the chain
model (``python3 -m sonar.chain``) turns each of them into stave input,
table images and expected beams, fans and volumes. A case names its targets
in ``targets``, either one list for every ping or one list per ping, each
target with ``range_m``, ``azimuth_deg`` and ``amplitude`` (peak stave
counts). The optional ``echo`` entry holds ``spreading``, ``noise_rms`` and
``seed``. Every echo is a sine burst of ``PULSE_CYCLES`` carrier cycles
that leaves the row centre at the mark with phase zero. The tables come
from the generator with the entries given under ``generator``
(``f_number``, ``first_range_m``, ``last_sample`` and ``table_id``).

=================  =====  =====  =====  ==============================================
Case               ``c``  Beams  Pings  Purpose
=================  =====  =====  =====  ==============================================
``near_1500``      1,500  256    1      Targets at 1.2 m, 2 m and 2.8 m across the fan
``near_1400``      1,400  256    1      The densest 256-beam near field
``near_1600``      1,600  256    1      The same targets at the highest sound speed
``near_1400_280``  1,400  280    1      The worst table, for the 280-beam release
``aperture_1500``  1,500  256    1      An aperture that grows from 20 to 64 staves
``sweep_1500``     1,500  256    8      One sweep with other targets in every ping
``full_1500``      1,500  256    1      20,000 samples and 5,000 bins, outside CI
=================  =====  =====  =====  ==============================================

The short cases use 512-sample pings, 128 bins and tables that end at
sample 440. The committed files hold only the case definitions, and the
stimulus is written under ``build/tables/stimulus``.

Running the tools
-----------------

==========================  ==================================================
Command                     What it does
==========================  ==================================================
``make test-tables``        Unit checks of geometry, tables, loader, echo
                            generator, exact beamformer and cases, about
                            one minute
``make tables-report``      Record counts of the six production tables, with
                            the images in ``build/tables``
``make cases-tables``       Rewrites ``tests/cases`` and checks every case
``make stimulus-tables``    Runs the chain model on the CI cases into
                            ``build/tables/stimulus``
``make qstudy-tables``      The delay quantum study, about 11 minutes
``make full-tables``        The full-length ping case, outside CI
==========================  ==================================================

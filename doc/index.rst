Sonar head image documents
==========================

Start with the specification, which describes the design and links to the
others. The interface document is the contract that host software, the
acquisition board and every test are checked against.

=============================================  ==============================================
Document                                       Contents
=============================================  ==============================================
`Specification <specification.rst>`__          Units, clock crossings, resets, sizes and
                                               margins, range window, known issues
`Interfaces <interface.rst>`__                 Link frame, ping sync, transmit outputs, duty
                                               limiter, registers, host protocol, tables,
                                               fans and datagrams
`Unit boundaries <units.rst>`__                Fixed-point chain, domains, streams between
                                               units, model files, top-level ports
`Pin and bank plan <pinout.rst>`__             Banks, pins, I/O standards and PLL sites
`Clock and reset plan <clocks.rst>`__          PLL settings, reset causes, crossings of the
                                               transmit domain
`Delay quantum <delay_quantum.rst>`__          Table generator, loader model and the quantum
                                               study
`Ethernet host port <ethernet.rst>`__          MAC, crossings, resets and protocol
                                               decisions of the host port
`SDRAM <sdram.rst>`__                          Controller, arbiter and device figures
`Timing sign-off <timing_signoff.rst>`__       Place-and-route checks, hold analysis, seeds,
                                               unit timing and floorplan
`Input and output timing <io_timing.rst>`__    Timing budget of every external interface,
                                               with its device and assumed figures
`Protocol models <protocol_models.rst>`__      Murphi models of the host protocol and the
                                               slot pipeline, runs and counterexamples
`Design review <design_review.rst>`__          Failing cases, fixes and the tests that cover
                                               them
=============================================  ==============================================

The run records are in ``runs/`` beside this folder.

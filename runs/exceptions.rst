Endpoints under the timing exceptions
=====================================

The sign-off counts the endpoints that each timing exception covers, in every mode. The layout without bond pads (commit e58c897) gave 885, and the layout of release 1.0 with its bond pads gives 927. The 42 new endpoints were traced with ``signoff run --only exceptions`` on four layouts and with OpenSTA on the functional constraints. The sign-off writes, for each mode and exception, how many endpoints the exception covers (the ``covers`` rows of ``timing/MODE/slow_1p08V_125C/audit.tsv`` in its output folder).

.. list-table::
   :header-rows: 1

   * - Layout
     - Excepted endpoints
   * - commit e58c897, before bond pads, rebuilt on this machine
     - 885
   * - release 1.0 with all 65 bond pads taken out of its DEF
     - 891
   * - release 1.0 with the bond pads of the seven inputs that exceptions name by port (``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``pps``, ``trst_n``, ``host_ready``) taken out
     - 891
   * - release 1.0 with the other 58 bond pads taken out
     - 927
   * - release 1.0 as built
     - 927

In the modes ``func``, ``mbist`` and ``tap`` only four exceptions cover more endpoints than before, each by the same amount in all three modes:

.. list-table::
   :header-rows: 1

   * - Exception
     - e58c897
     - 1.0 without bond pads
     - 1.0
   * - ``set_max_delay -from`` the asynchronous inputs (constraints/io_async.tcl, line 8)
     - 20
     - 20
     - 25
   * - ``set_false_path -hold -from`` the asynchronous inputs (line 10)
     - 20
     - 20
     - 25
   * - ``set_max_delay -from [get_ports trst_n]`` (constraints/io_jtag.tcl, line 11)
     - 2
     - 3
     - 4
   * - ``set_false_path -hold -from [get_ports trst_n]`` (line 13)
     - 2
     - 3
     - 4

That is 12 endpoints in each of three modes, 36 in all, from the bond pads, and 6 from the layout itself:

- 36 are the ``pad`` pins of the bond pads on the nets of ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``pps`` and ``trst_n``. The bond pad has no timing view, so the timer takes its pin for an endpoint of every path that reaches it, and a path from the port reaches it with no cell between (OpenSTA reports ``IO_BOND_u_pad_rst_n/pad``, arrival 0.152 ns against the 8.511 ns maximum). The bond pad of ``host_ready`` adds none, since its multicycle exceptions give the pin no requirement.
- 6 are the input of one antenna diode, ``ANTENNA_4``, which the router's antenna repair placed on the net from the ``trst_n`` pad into the core. It has no timing arc either, and OpenSTA reports it as an endpoint of the path from ``trst_n`` (arrival 0.832 ns).

Each of these pins lies on a net that the exception already covered at the port, and no register, latch or output is reached through it. The exceptions state what they state for the paths from these ports whichever pin a path ends on, so the endpoints belong under them, and no constraint was changed. Were they left out of the exceptions, they would be endpoints that no requirement constrains. Release 1.1 moves the bond pads but keeps every cell and net, and its sign-off counts the same 927.

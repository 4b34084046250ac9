Timing ECO on run t11
=====================

The commands of ``make top-eco`` (``flow/itm_top/eco.tcl``, the six repair
sessions, each after an extraction of its own, then the incremental route,
fill, final report and GDS) were run by hand on a copy of run t11's build, in
a separate checkout at 49d4085 on 7 threads. Make itself was not used there:
each stage's hash holds the absolute paths of the work folder and the
configuration, so in another folder every stage would have run again from
synthesis. ``signoff run signoff/itm_top.toml`` then judged the result in that
checkout, where there is no lock to compare, so its lock check was N/A.

Repair sessions (``eco:`` lines, estimated parasitics for the new cells)::

    slow_func:  setup -66.3, hold -41.0 ps; 12 SRAM clock pins moved to other taps
                (setup -131.8 after the move, -9.9 after repair); 24 cells
    fast_func:  hold -85.2 -> +10.0 ps; 3,620 cells, 7,212 nets
    fast_shift: hold -92.1 -> +10.0 ps; 837 cells, 1,647 nets
    slow_shift: hold +3.1 -> +10.6 ps; 12 cells
    slow_hold:  setup -272.4, hold +15.5 ps; no change
    slow_setup: setup -272.4 -> -73.2 ps; 1 cell, 68 nets

The route session found 9,144 of 69,921 signal nets without a wire (34 of
them clock nets), detailed-routed them in 48 min with 0 violations, and needed
no second session. The repair sessions took 14 min in all.

Sign-off gave SIGNOFF OPEN with 25 checks passing; everything that failed is
on the open list. Against t11:

.. list-table:: Sign-off of the ECO result against t11 (ps, endpoints)
   :header-rows: 1

   * - Item
     - t11
     - After the ECO
   * - Setup, func, SS
     - -66.3 (211)
     - -92.4 (210), ``u_link_ctrl.hold`` to ``u_port_arb.charge_port``
   * - Hold, func, SS / TT / FF
     - -41.0 / -49.6 / -69.3
     - pass / pass / -6.4 (9)
   * - Hold, shift, SS / TT / FF
     - -53.3 / -53.8 / -78.2
     - -8.3 (6) / -3.3 (1) / -6.3 (2)
   * - Ring outputs, shift, FF
     - -19.9 (9)
     - pass
   * - Routing
     - 1 spacing
     - pass
   * - Port skew against 55.5 (SS)
     - 105 (99 of 290)
     - 103 (67 of 290)
   * - Clock-pin slew at TT against 60
     - 86 (28 pins)
     - 86 (27 pins)
   * - Slew at SS / capacitance at FF
     - 22 pins / pass
     - 23 pins / 1 pin (23.08 fF against 23.04)

Hold is nearly closed and the router's spacing is gone, but setup is 26 ps
worse. As on t8 (runs/eco_t8_r2.rst), the first session moves SRAM clock
pins to other taps, and the later sessions repair against clocks whose new
nets are only estimated; after routing, the worst setup path starts at the
link controller's hold register. The next round should keep the SRAM taps
(or move them before the tree is balanced) and end with a setup session on
the routed clock. This result is not in the working build and was not
recorded; the README's figures stay those of t11.

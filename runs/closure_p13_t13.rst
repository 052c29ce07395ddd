P13 and T13: power grid, test-mode clocks and the outline
=========================================================

P13 and T13 were built in the working checkout, with ``build/`` linked to
the cache folder that held P11 and T12, at eight threads for every stage
up to the views (six for the partition's ECO, final and views stages, which
do not depend on the count). Each stage ran again because the content of
its inputs had changed, as ``make`` decides by the stage stamps. The sign-off
runs are those of ``make signoff``, started target by target
(``signoff-part``, ``signoff-top``, ``own-checks``, ``ir-maps``,
``pictures``) so that the partition's sign-off could run beside the top's
flow. A trial of the top's new clock and power scripts on P11's views
(T13t, six threads, a separate build folder) ran ahead of T13 and was judged
at global routing.

Partition (P13)
---------------

IR. In P11 the drop sat in the via stacks from the M2 rails to the M5
straps, single cuts on 18 nm rails, each feeding 5.4 um of rail on either
side. The M5 pairs now stand every 2.7 um, half the M6 pitch. M5 carried
12% of the partition's routing demand, and the router finished with no
violation. Sign-off::

    pass drop/VDD 0.28365 % (at most 0.6), 1.79 mV at clkbuf_3_4_0__22746_ (1.674, 61.83)
    pass drop/VSS 0.43286 % (at most 0.6), 2.73 mV at wire12400 (106.11, 42.66)

ECO. The route ended with setup -1.9 ps at
``u_decision.pre_slot_match[11]_reg`` (2 endpoints) and a slew of 324.3 ps
at FF at ``_39687_/SE``, an ICG's test enable at the end of a scan_en leaf,
against 320 ps. The partition now has an ECO stage, as the top had: it
extracts the routed database and swaps cells between RVT and LVT, which
share their layout apart from the VT layer, so no wire changes. Every RVT
cell on a path within 5 ps of a setup miss (43 cells) and the drivers of
pins within 5% of the slew limit (2 cells) went to LVT. Setup came to
+5.7 ps. The slew at the test enable fell only to 322.7 ps, because the
wire, not the driver, sets it, so it stays in ``signoff/pending``.

The supply pins of the partition's abstract are now written as 10.8 um
pieces (see the top's IR below). The layout is unchanged.

.. list-table:: Partition, sign-off at SS unless marked
   :header-rows: 1

   * - figure
     - P11
     - P13
   * - setup (func)
     - -2.9 ps, 3 endpoints
     - +5.7 ps
   * - hold (every mode, SS and FF)
     - +9.1 ps (FF)
     - +5.9 ps (FF)
   * - port skew, limit 41.7 ps
     - 19.7 ps
     - 21.6 ps
   * - clock skew (sign-off)
     - 48.0 ps
     - 67.0 ps
   * - IR, functional, limit 0.6%
     - VDD 0.806%, VSS 0.58%
     - VDD 0.284%, VSS 0.433%
   * - slew, limit 320 ps
     - passes
     - 322.7 ps at FF at one pin
   * - power, functional
     - 28.24 mW
     - 28.29 mW
   * - sign-off
     - OPEN, 25 pass (open: ir, slack)
     - OPEN, 27 pass (open: electrical)

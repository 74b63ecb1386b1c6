Parasitics calibration
======================

The flow times the layout with its own parasitics in three forms: the placement estimate
(placement and clock tree), the global-route estimate (global-route repair) and the
extraction of the routed wires (timing ECO and timing models). On route 3 the flow's
timing models read -1.37 ns of setup slack at the slow corner where sign-off read -2.04 ns.
This record gives the cause and the calibration, measured on the route 3 database
(``build/fixed/final.odb``).

Sign-off's extraction
---------------------

Sign-off extracts the routed database once with the kit's OpenRCX rules
(``IHP_rcx_patterns.rules`` of the PDK's LibreLane set) after it sets the resistance of every
cut layer, and writes the slow and fast SPEFs as copies of that file with the capacitance unit
changed.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cut resistance (ohm)
     - Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2
   * - capacitance scale
     - slow 1.12, typical 1.0, fast 0.88
   * - resistance scale
     - 1.0 at every corner
   * - coupling capacitance
     - grounded at its full value (``read_spef`` without options)

Cause
-----

The flow departed from this in four places.

- ``set_layer_rc -via`` writes its value into the database's cut layers, and the extractor
  takes the via resistance from there. The platform's ``setRC.tcl`` sets 2 ohm on Via1 to
  Via4 (0.4 and 0.22 ohm on the top vias), so every database written after it carries a
  tenth of the real cut resistance, and ``views.tcl`` extracted with it.
- No extraction of the flow scaled the capacitance for the slow corner.
- ``extract_parasitics`` alone leaves the timer without parasitics in this OpenROAD. A
  session that times after it as ``eco.tcl`` does reports 92,918 unannotated drivers and
  +0.912 ns on route 3, which is as far from sign-off as the routed figure of route 2
  (+0.77 ns).
- The layer values of ``setRC.tcl`` are a fit to other designs. Its Metal2 resistance is
  2.54 ohm/um against 0.44 ohm/um in the rules, and its wire capacitance for the placement
  estimate is 0.173 fF/um against 0.232 fF/um measured at the slow corner.

The routing layers' values in the database do not reach the extraction. Doubling their
resistance and capacitance changed nothing in the extracted SPEF but its date, because the
rules give the wire resistance themselves.

Fix
---

``flow/scripts/extract.tcl`` holds ``extract_like_signoff FOLDER``. It sets sign-off's cut
resistances, extracts once with the PDK's rules, writes ``typical.spef``, ``slow.spef`` and
``fast.spef`` with the capacitance unit 1.0, 1.12 and 0.88, and reads the slow and fast
files back into the flow's corners of the same names (or the slow file alone into a session
without corners). The three files are the same as sign-off's apart from the date line.

``flow/scripts/rc.tcl`` replaces ``setRC.tcl`` for the estimates. It is written by
``scripts/rc_correlation/fit.py`` from the routed database's own 92,154 nets (4,124 of them
clock nets) against the nominal extraction, with these fits:

- per layer, a least-squares fit of each net's extracted capacitance and resistance to its
  routed length on Metal2 to Metal5 and its via cuts on Via1 to Via4, coupling capacitance
  counted in the net's total;
- for ``set_wire_rc``, a fit of the same totals to the net's Steiner length in the
  placement estimate, which is 7.280 m against 7.805 m routed, so the routing detour is
  inside the value;
- Metal1 carries no routed wire in this design and takes the rules' resistance with
  Metal2's capacitance. TopMetal1 and TopMetal2 carry none either and are not set.

The capacitance below is nominal. ``rc.tcl`` applies 1.12 to every corner and 0.88 to the
fast corner when one is defined.

.. list-table::
   :header-rows: 1

   * - layer
     - routed length (m)
     - r (ohm/um)
     - c (fF/um)
     - setRC.tcl r (ohm/um)
     - setRC.tcl c (fF/um)
   * - Metal1
     - 0
     - 0.688 (rules)
     - 0.156
     - 8.546
     - 0.000
   * - Metal2
     - 1.580
     - 0.437
     - 0.156
     - 2.535
     - 0.169
   * - Metal3
     - 2.658
     - 0.441
     - 0.187
     - 1.543
     - 0.183
   * - Metal4
     - 1.621
     - 0.436
     - 0.165
     - 0.631
     - 0.166
   * - Metal5
     - 1.946
     - 0.439
     - 0.208
     - 0.684
     - 0.086
   * - signal wire (Steiner)
     - 7.280 (all nets)
     - 1.489
     - 0.207
     - 2.073
     - 0.173
   * - clock wire (Steiner)
     - 
     - 1.833
     - 0.190
     - 2.486
     - 0.145

The via fit gives 20.08, 20.09, 20.08 and 20.15 ohm on Via1 to Via4 (320,572, 328,922,
68,753 and 42,047 cuts), so ``rc.tcl`` keeps sign-off's cut values exactly, which also leaves
them right in every database the flow writes. The layer fit predicts each net's resistance
within 0.1% (median) and its capacitance within 8.6% (median, 20.8% at the 90th percentile,
nets above 5 fF). The Steiner fit predicts the capacitance within 13.4% (median, 37.2% at the
90th percentile), since coupling and detour vary from net to net.

Correlation
-----------

All rows are timed on the one database, at the slow corner in ``func`` with
``flow/sdc/func.sdc``, clocks propagated. The reference is the sign-off recipe run by
``scripts/rc_correlation/signoff_spef.tcl`` and timed in a plain OpenROAD session with the
slow libraries. It reads -2.043 ns, sign-off's own figure for route 3, and its SPEF is
sign-off's apart from the date line. The flow's rows come from the flow's own procedures
(``load_corners``, ``read_mode_sdc``, both corners loaded) with the named RC file. The
global-route rows remove the routed wires in the session and run ``global_route`` with the
flow's layer adjustments, because the router skips a net that has wires and the stored guides
left 27,843 drivers partly unannotated. It routed 9.89 m with ``rc.tcl`` and 9.91 m with
``setRC.tcl``, both without overflow. Every row is compared
on the reference's 100 worst setup endpoints (-2.043 ns to -0.778 ns). A deviation is the
flow's slack less the reference's, so a positive one is optimistic. The constraints' output
load changed from 0.4 pF to 5 pF while this was measured, and the reference has the same 100
endpoints and slacks with either.

The table was generated by ``scripts/rc_correlation/run.sh build/fixed/final.odb`` (six
minutes, three single-thread sessions at a time), which fits ``rc.tcl`` again on the same
database and found the committed file unchanged. It fails unless the ``extract.tcl`` row is
within 2% of the 7.272 ns period (145 ps) on all 100 endpoints. Given the ``views.tcl``
slacks in that row's place, it failed (``CORRELATION FAIL: extract.tcl is off by more than
145 ps``).

.. list-table::
   :header-rows: 1

   * - parasitics
     - WNS (ns)
     - mean deviation (ns)
     - mean absolute deviation (ns)
     - largest deviation (ns)
     - within 145 ps
   * - sign-off recipe, plain session
     - -2.043
     - 0
     - 0
     - 0
     - 100
   * - placement estimate, rc.tcl
     - -1.132
     - +0.313
     - 0.345
     - +1.322
     - 54
   * - global-route estimate, rc.tcl
     - -1.970
     - +0.104
     - 0.524
     - +1.316
     - 12
   * - extract.tcl
     - -2.043
     - +0.000
     - 0.000
     - +0.000
     - 100
   * - placement estimate, setRC.tcl
     - -0.251
     - +1.265
     - 1.265
     - +2.558
     - 0
   * - global-route estimate, setRC.tcl
     - -0.333
     - +1.466
     - 1.466
     - +3.495
     - 0
   * - eco.tcl's extraction, not read back
     - 0.912
     - +4.240
     - 4.240
     - +6.778
     - 0
   * - views.tcl's extraction
     - -1.368
     - +0.455
     - 0.455
     - +0.676
     - 0

``extract.tcl`` agrees with the reference on every endpoint to the printed 0.1 ps, so the
post-route deviation is 0 ns mean and 0 ns at most. The ``views.tcl`` row reproduces the
timing models' -1.368 ns of route 3.

The new estimates close most of the gap. The placement estimate's median deviation is
+0.064 ns, but its mean of +0.313 ns and its WNS, still 0.91 ns above sign-off's, come from a
tail of nets whose routed capacitance lies well above the Steiner estimate. On the worst path
the ``_51903_`` inverter drives 224 fF after routing against 135 fF estimated, and that stage
is 0.34 ns slower in the reference. The global-route estimate is centred (median -0.191 ns)
but scattered from -0.926 to +1.316 ns, since a fresh global route takes other paths than the
detailed router did.

Not run
-------

- A flow run with ``rc.tcl`` and ``extract.tcl`` in place. ``views.tcl`` still extracts with
  the cut resistance that the database holds and without the scale.
- Hold, the fast and typical corners, and the ``shift`` and ``bist`` modes. The fast SPEF
  was compared with sign-off's file only.
- The global-route estimate on the flow's own global route of this layout. The session
  routes again without the pad-band obstruction of ``grt.tcl``.
- A fit on any other layout. The values hold for this design's wiring mix.

Run 022: Check Rounds and Held Patches in the ECO Route
=======================================================

Run 021's sign-off found 205 router rule violations, 27 DRC markers and one LVS short, each between a net that the ECO routed and one that it held, while every route session of the ECO had ended with none. This record holds the trials on run 021's layout that found the cause, and run 022, which ran the ECO with the fix and was lost with the machine before its end.

Trials on run 021's layout
--------------------------

The trials ran in a clone of commit 791e483 on run 021's ECO result (``6_0_eco_spliced.def`` of its fourth pass, build folder ``ecoround``), at 4 to 8 threads, each step by hand with the scripts as they were being written.

The router's checker (``drt::check_drc`` on the spliced DEF read into a session with the kit's LEFs):

- One call costs about 7 s plus its area: a 40 x 40 um box took 20 s at 8 threads, the whole die about 50 minutes at 4 threads.
- On the 322 nets that the sign-off's routing check named, it found 210 markers in the tiles around them, close to the sign-off's 205.

Check rounds without the held patches (commit 10720e6's ``flow/eco_recheck.tcl``: a check of the 40 um tiles that the routed nets touch, then every signal net of a marker on a routed net, clock nets aside, released and routed again with guides grown by one gcell):

.. list-table::
   :header-rows: 1

   * - Round
     - Markers on routed nets
     - Nets released
     - Route session
   * - 1
     - 210
     - 184
     - 16.3 min, first pass 674 violations, none left
   * - 2
     - 70
     - 50
     - 9 min, first pass 252 violations, none left
   * - 3
     - 54
     - 21
     - not run in this form

The rounds converged slowly, and many markers of round 3 lay against clock nets, which are never released. One of them, an M4 end-of-line violation between ``net31761`` (routed) and ``net32992`` (held), was missing from the checker's result on the route session's own window DEF, though it stood in the full layout. The cause: the held net's M4 patch, a DEF ``RECT`` of the router at 126.012 to 126.073 um that reaches 61 nm beyond a via, was not in the session. The script that builds the window reads each held net's wiring with the wire path iterator of the database, and that iterator skips the ``RECT`` entries of a wire; the Tcl bindings that would read them (the wire decoder's rectangle and the wire's shapes) cannot be used from a script. Every new wire was thus checked against held wiring without the router's patches.

Commit 380961b lists the patches of the kept wiring from the DEF text (``flow/eco_window.py``, which stops on a patch that it cannot parse) and adds them in the route session as held shapes. With it, round 3's 21 nets routed in 223 s and the check after it found 5 markers, against 54 before: all on one net, ``net30597``, a 2 nm M6 spacing and end-of-line marker between the enclosures of a VIA56 and a VIA67 of its own at 208.88 um, 125.7 um. It came back after four routes of that net. Whether it is a trace of the DEF round trip or a real gap of the router was not decided.

Routing the whole spliced DEF with the stock ``detailed_route`` was tried as another way: without guides it stopped with DRT-0626, and with 1.85 million guides written from the wires it started track assignment over every net, and it was stopped.

Run 022
-------

Run 022 ran in a clone of commit 380961b at 11 threads, on run 021's routed layout before the ECO (its build folder copied, times kept): ``make -o finish signoff NUM_CORES=11 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record``, from 01:41. The ECO's passes, in the repair session's own figures (changed nets judged without parasitics):

.. list-table::
   :header-rows: 1

   * - Pass
     - Before repair
     - After repair
     - Cells
     - Route session
   * - 1, flow
     - setup -35.5 ps (TNS -457.1 ps), hold +2.6 ps, 2 slew and 1 capacitance violations
     - setup +4.4 ps, hold +10.0 ps
     - 139 added, 100 resized, 166 placed, 341 nets with changed pins
     - 861 nets, 25.4 min: 30 s to set up (82,180 held nets, 1,322,825 shapes, 107,994 patches); first pass 1,478 violations (999 s), then 295, 1, 1, 0
   * - 2, shift
     - hold +9.2 ps, within its limits (6 slew and 1 capacitance violations in shift's constraints)
     - nothing repaired
     - none
     - none
   * - 3, capture
     - within its limits
     - nothing repaired
     - none
     - none
   * - 4, flow
     - setup -84.8 ps (TNS -2,303.7 ps), hold +8.4 ps, 6 slew and 1 capacitance violations
     - setup +9.8 ps, hold +10.0 ps
     - 23 added, 38 resized, 28 placed, 54 nets with changed pins
     - 219 nets: first pass 382 violations (164 s), 72 after the first repair pass (406 s); lost here

The machine was replaced at about 03:00 during the fourth pass's route, and with it the build folder: the fifth pass, the check rounds and both sign-offs were not reached. Run 022 decided only that the held patches add little to the route session (30 s to set it up with 107,994 of them) and that the second and third passes repair nothing once the first has met hold.

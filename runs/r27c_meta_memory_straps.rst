M5 straps over the meta memories
================================

Trial layout of commit ``ce34ba4`` with the power grid of ``flow/pdn.tcl`` as
committed with this record: each meta memory takes a macro grid of its own
with three M5 pairs (the core grid's two and one midway between them), joined
to its M4 supply stripes and to the M6 straps. Everything else is release
3.0's layout input. One development build (``make final`` at 8 threads, from
an empty build folder), sign-off's ``--only slack,electrical``, ``make
period-check``, ``make idle-power`` at 1.0 and 1.25 ns and ``make ir-drop``
on that run's SS parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 layout (``baf0f92``)
     - With the straps
   * - IR, 4 mW per memory, 1.0 ns, VDD / VSS
     - 1.996% / 1.864%
     - 1.500% / 1.440%
   * - IR, 5 mW per memory, 1.0 ns, VDD / VSS
     - 2.198% / 2.055% (FAIL)
     - 1.651% / 1.588% (PASS)
   * - IR, 5 mW per memory, 1.25 ns, VDD / VSS
     - 1.966% / 1.840%
     - 1.476% / 1.422%
   * - Setup at SS, 1.0 ns, sign-off
     - -92.0 ps, the 4 reset endpoints only
     - -118.3 ps, the 4 reset endpoints only (TNS -340.6 ps)
   * - Worst other endpoint at SS, 1.0 ns
     - +22.5 ps, 3 within 25 ps
     - +5.2 ps (``post_valid``), 23 within 25 ps
   * - Reset inputs from their ports
     - +327.1 ps
     - +324.4 ps
   * - Setup at 1.0 ns, TT / FF
     - +56.7 / +137.3 ps
     - +40.1 / +127.3 ps
   * - Hold at FF, func (sign-off)
     - +7.5 ps
     - +12.4 ps
   * - Idle ratio at 1.0 / 1.25 ns
     - 7.15% / 7.45%
     - 7.46% / 7.76%

The IR figures rest on the memories' typical-only model and are estimates.
The first build stopped in the hold ECO: its setup guard judged the worst
path, a reset input's, which moved by 0.05 ps; commit ``ce34ba4`` judges the
guard outside the reset inputs' paths. Not run on this layout: the whole
sign-off, the project's checks, DRC and LVS, views, stuck-at grading, scan
capture and a second clean build. It is not a release.

The first release run of release 3.0 then built this layout twice from
``ecd89a6`` and ran those steps on it (run record ``r27_release_3_0``): every
check passed but the reset bound's open row, and its 1,547 hold buffers
missed the 1,500 allowed, which run record ``r27d_hold_margin`` answers.

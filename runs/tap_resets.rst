TAP and BIST resets
===================

The TAP of ``sfe_top`` leaves any state for Test-Logic-Reset in two ways:
``trst_n``, or five TCK cycles with TMS high. A BIST run can also meet
``rst_n``, which resets the core. The test guide (section Resets during a
run) gives the effect of each on a run. Release 1.0 was tested for
``trst_n`` during a run and for resets that cut the start transfer, but no
run of the testbench reset the TAP through TMS, or asserted ``rst_n`` or
``trst_n`` late in a BIST run. Release 1.1 adds the output enable
``tdo_en``. This record covers the bench runs and the monitor that test
these, and their results on both releases.

What the bench requires
-----------------------

Where the specification gives the effect, the bench checks it as given.
Three cases are not spelled out there, and the bench holds the design to
the following:

- A TMS reset from a state of the data or instruction path passes Exit1,
  Update-DR or Update-IR on its way, as IEEE 1149.1 prescribes, and the
  update acts as in any scan. From Pause-IR, Exit1-IR or Exit2-IR the
  shifted instruction takes effect for three TCK periods, until
  Test-Logic-Reset selects IDCODE. From Shift-DR of ``BIST_CTRL`` the
  start bit takes the bit last shifted in. With ``tdi`` high that bit is 1,
  so a start bit at 0 rises and clears again in Test-Logic-Reset three TCK
  periods later. The core sees the rise and starts a run, which ends as any
  other (``011``, map 0).
- A run that ``trst_n`` or a TMS reset does not stop ends exactly as an
  uninterrupted one: busy in a capture 2,500 ``clk`` cycles after the start
  bit rose, done and pass in the first capture after 2,640 cycles and three
  TCK periods.
- A run that ``rst_n`` stops stays stopped. Its start bit is still 1, but
  the status reads ``000`` past the time at which the run would have ended.
  The ``rst_n`` that stopped it is the core reset that the test guide asks
  for before traffic resumes, so traffic may follow it directly.

Runs
----

``+test=tap_reset`` first completes a run, so that the status reads
``011`` and the start bit is 1. It then loads ``BIST_FAIL`` and resets the
TAP through TMS from each of the 16 controller states. The paths into
the IR states shift in ``BIST_CTRL``, so that the update on the way loads
an instruction other than IDCODE. After each reset the first access is a
32-bit data scan with no instruction scan, which must read IDCODE
``0x15FE0001``. From Shift-DR, Pause-IR and Update-DR the run also reads
the start bit, the status and the map. Two more cases follow: a TMS reset
from Run-Test/Idle 12 cycles after a new start, and one from Shift-DR of
``BIST_CTRL`` with ``tdi`` high.

``+test=bist_resets`` starts a run with a core reset and 0 then 1 to the
start bit, and asserts one reset at its minimum length 1,284 cycles after
the start bit rose, at operation 1,280 of the 2,560 of March C-. The
``trst_n`` cases assert it in the second bit of a ``BIST_STATUS`` scan, so
that ``tdo_en`` is high when it falls. After the checks below, a second run
is started in the same way and must read busy, then ``011`` and map 0.

============  ==================================  ===================================================
reset         first access after it ends          then
============  ==================================  ===================================================
``rst_n``     ``BIST_CTRL`` scan: start bit 1     map 0, status ``000``, and ``000`` again at
              (1 written back, which starts       2,640 cycles; traffic; second run
              nothing)
``trst_n``    instruction and status scan: busy   start bit 0; ``011`` and map 0 at the
              ``100``                             uninterrupted run's time; second run
both          data scan: IDCODE                   start bit 0, map 0, status ``000`` and again
                                                  ``000`` at 2,640 cycles; traffic; second run
============  ==================================  ===================================================

Every run of the bench now holds a TAP monitor (``tb/sfe_tap_monitor.sv``).
It follows the controller from ``tck``, ``tms`` and ``trst_n`` and checks
the pins 1 ns after every rising and falling TCK edge and after ``trst_n``
falls:

- ``tdo_en`` equals the value loaded at the last falling edge, 1 in
  Shift-IR and Shift-DR, and 0 under ``trst_n``;
- ``tdo`` is 0 wherever that value is 0, and known where it is 1;
- neither output changes except within 1 ns of a falling TCK edge or of
  ``trst_n`` falling.

Each mismatch fails the run. The monitor prints how many edges it checked
before the verdict.

Results
-------

Release 1.0 was run in a detached work tree of commit 967319c with this
bench's files copied in. Its ``sfe_top`` has no ``tdo_en``, and the bench
does not build against it: the ``dut`` instance names a port that is not
there. The smallest change that lets it build is the macro ``NO_TDO_EN``,
which leaves that one connection out and turns the monitor's ``tdo_en``
check off, so that ``tdo`` alone is checked. Only these release 1.0 runs
define it. Release 1.1 is the RTL change that adds ``tdo_en`` to
``sfe_tap`` and ``sfe_top``, run without the macro on the tree of 5a3fbb0
with that change applied.

Since commit e8ca2e0 the bench of ``tb/`` is release 1.0's, without the
macro: it leaves ``tdo_en`` out and holds the monitor's ``tdo_en`` check
off, and ``eco/tb.patch`` connects the port and turns the check on in the
copy that ``make eco-src`` patches, which ``designs/sfe_top.json`` names, so
the release 1.1 command below runs the copy. The release 1.0 runs were not
repeated on the bench of ``tb/``.

Both releases gave the same reads at the same cycles, and every check
passed:

==================================  ===============================================  =======  =======
case                                reads                                            1.0      1.1
==================================  ===============================================  =======  =======
TMS reset from each of 16 states    IDCODE in the first scan                         pass     pass
from Shift-DR, Pause-IR, Update-DR  start bit 0, status ``011``, map 0               pass     pass
TMS reset 12 cycles into a run      IDCODE; ``100`` at 2,500 cycles, then ``011``,   pass     pass
                                    map 0; start bit 0
TMS reset out of Shift-DR of        IDCODE; the run that starts reads ``100``,       pass     pass
``BIST_CTRL``, ``tdi`` high         then ``011``, map 0; start bit 0
``rst_n`` in mid-March              see the table above; second run ``011``, map 0   pass     pass
``trst_n`` in mid-March             see the table above; second run ``011``, map 0   pass     pass
both in mid-March                   see the table above; second run ``011``, map 0   pass     pass
monitor, ``tap_reset``              3,079 edges, 0 mismatches                        tdo      both
monitor, ``bist_resets``            1,769 edges, 0 mismatches                        tdo      both
==================================  ===============================================  =======  =======

Some lines of ``bist_resets`` on release 1.0::

   [2257] rst_n in mid-March
   [2513] rst_n in mid-run: start bit 1 in the first scan after the reset
   [4713] rst_n in mid-run: map 0x0000, status 000, and 000 when the run would have ended
   [10313] second run after rst_n: status 100 at 2,500 cycles, status 011 at the end, map 0x0000
   [14793] trst_n in mid-run: status 100, then start bit 0
   [16673] run after trst_n: status 011 at the end, map 0x0000
   [35377] tap monitor: tdo checked at 1769 TCK edges, 0 mismatches; no tdo_en port in this build
   BENCH PASS

No run failed on release 1.0, so these runs found no fault to fix in the
ECO. The TMS reset out of a ``BIST_CTRL`` scan with ``tdi`` high starts a
run on both releases, as the first case of What the bench requires
expects. That is standard behaviour, but a chip that resets its TAPs
through TMS while traffic runs must hold ``tdi`` low or leave
``BIST_CTRL`` before it does so.

On release 1.1 the twelve runs of ``designs/sfe_top.json`` passed in the
simulator (``tests/bench/run_sim.sh``) and in sign-off's ``design`` and
``bench`` checks (``signoff run signoff/sfe_top.toml --only design,bench``:
14 of 14 and 16 of 16 items, twelve runs of at most twelve). On release 1.0 the
same twelve runs passed with ``NO_TDO_EN``. In Verilator,
``test=resets,tap_reset`` took 1.8 s and ``test=bist,bist_resets`` 1.0 s.

Bench entries
-------------

Sign-off takes at most twelve runs, and the bench had twelve. A run may
now name several tests, separated by commas, which follow one another
after one power-on, and the first one's name seeds the random choices as
before. ``tap_reset`` follows ``resets`` and ``bist_resets`` follows
``bist``. Each can still run alone.

Failing on a bad input
----------------------

Each change below was made to a copy of the 1.1 RTL, and both new runs
were repeated on it in the simulator:

======================================================  ===============  ===============  ==========================================
change                                                  ``tap_reset``    ``bist_resets``  first error
======================================================  ===============  ===============  ==========================================
``tdo_en`` loaded on the rising TCK edge                fail             fail             monitor: 0 after a falling edge in
                                                                                          Shift-IR, and a change away from one
``tdo_en`` high in Shift-DR only                        fail             fail             monitor: 0 after a falling edge in
                                                                                          Shift-IR
``tdo_en`` cleared by ``trst_n`` only at a TCK edge     pass             fail             monitor: 1 under ``trst_n``
``tdo`` keeps its last bit outside the shift states     fail             fail             monitor: ``tdo`` 1 in Exit1-DR
Test-Logic-Reset keeps the instruction                  fail             pass             no IDCODE after the reset from Shift-DR
Test-Logic-Reset keeps the start bit                    fail             pass             start bit 1 after the reset from Shift-DR
Test-Logic-Reset clears the status copies               pass             pass             none (see below)
start detector reset to 0, so a stale start bit runs    pass             fail             ``100`` after ``rst_n`` in mid-run
``rst_n`` does not clear busy                           pass             fail             ``100`` after ``rst_n`` in mid-run
a start bit that falls stops the run                    fail             fail             port monitor: ``page_tready`` 1 while
                                                                                          the run owns the memories
======================================================  ===============  ===============  ==========================================

Clearing the status copies in Test-Logic-Reset can't be seen at the pins.
The copies follow the core at every rising TCK edge, and the first capture
after a TMS reset comes at least three edges later, so they hold the core's
values again by then.

The final netlist
-----------------

``make check-bist`` (``tests/bist/run.sh``) now requires an output
``tdo_en`` in the top netlist's ``sfe_top``, and its TAP monitor checks the
pin 1 ns after every TCK edge against its own controller model. The script
fails unless the monitor reports a count of checked edges above zero with
no mismatch. ``BIST_BUILD`` names another folder for its files.

On release 1.0's final netlist (``build/sfe_top/eco.v`` of the release
build, written 19:53) it fails at once::

   bist: build/sfe_top/eco.v has no output tdo_en, so the TAP's output enable can't be checked
   FAIL

On the final netlist of the 1.1 top, from a trial of the functional ECO
stage at 5a3fbb0 (written 23:46, with release 1.0's ``build/sfe_part/eco.v``),
all three runs passed, with ``tdo_en`` checked at 915, 921 and 921 edges::

   bist: clean: 18310 cycles, IDCODE read 4 times, 2 BYPASS scans, tdo_en checked at 915 TCK edges, map read 0x0000, expected 0x0000
   bist: clean: PASS

The two new runs passed on the same netlists under the same monitor, which
checked ``tdo_en`` at 3,079 edges in ``tap_reset`` and 1,769 in
``bist_resets``, as the bench's own monitor did.

Two edits of the ``tdo_en`` flop in the 1.1 synthesized top made the check
fail. With the data input of the ``tdo`` flop, the monitor counted 20
mismatches in 34 edges. Clocked on the rising edge, it counted 10 in 200::

   bist: clean: tdo_en disagreed with the TAP state at 20 of 34 TCK edges
   bist: clean: [294] bist monitor: tdo_en is 0 after a falling TCK edge in SHIFT_DR, expected 1
   FAIL

Commands
--------

Release 1.1, from the repository's root, after ``make eco-src``::

   BENCH_RUNS="+test=tap_reset;+test=bist_resets" tests/bench/run_sim.sh

Release 1.0, in a work tree of 967319c with ``tb/sfe_tb.sv``,
``tb/sfe_tap_driver.sv``, ``tb/sfe_tap_monitor.sv`` and
``designs/sfe_top.json`` copied in::

   BENCH_RUNS="+define+NO_TDO_EN +test=tap_reset;+define+NO_TDO_EN +test=bist_resets" tests/bench/run_sim.sh

The final netlist::

   make check-bist

Not checked
-----------

- The map in ``tap_reset`` and after a stopped run is 0 whether it was kept,
  cleared or hidden, because no fault is planted in these runs. Only the
  status shows that the result was kept.
- Each reset is asserted at one point of March C- (operation 1,280), not
  in each element or in the drain.
- ``make check-bist`` ran on a trial of the 1.1 layout, not on the layout
  of a whole ``make signoff``. The unit bench of the TAP
  (``tests/unit/test_logic/tb_tap.sv``) does not check ``tdo_en``.
- Sign-off's gate-level simulation, coverage and mutants have not been run
  with these runs.

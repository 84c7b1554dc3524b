CI time
=======

Release 1.3's CI run took 2,545 s on 4 threads, against the statement of
work's aim of 20 minutes for CI (section Verification and sign-off). After the changes below, ``make ci`` took
1,273 s on 6 threads of a shared machine, with every step, test, run and
mutant of release 1.3 still in it.

Cause
-----

``make ci`` ran its eleven steps one after another, and each step had every
thread. The two function steps took 2,061 s of the 2,545. In each of them
the sign-off command builds three Verilator models of the testbench (bench,
coverage and mutants) at ``-O1``. One C++ file of each model, the
testbench's initial process, holds 16 MB and takes about five minutes on
one core, however many threads the run has. The mutants then repeat the
bench's runs for each mutant. In release 1.3's run of the top, on 4
threads, the bench and mutant models were ready about nine minutes after
the start, and the mutants took ten minutes more.

The project can change neither the sign-off command's build options nor the
testbench, so the time has to come from running independent work side by
side.

Fix
---

- ``.ci/steps`` lists the CI steps with a share of ``THREADS``, a minimum,
  their order and what each needs. ``.ci/schedule.py`` starts them within
  ``THREADS``, keeps each log in ``build/ci/steps``, prints a step's last
  lines when it fails and fails the run when any step failed or could not
  run. Steps that share the partition's layout stamps, or the top's
  synthesis stamps, run one at a time. A step that starts when few are
  left takes the threads that no other step is waiting for.
- ``.ci/run`` sets ``THREADS`` to ``nproc`` unless it is given, and writes
  the figure into the log.
- Each level's function checks are two sign-off runs, ``bench-coverage-LEVEL``
  (lock, design, bench and coverage) and ``mutants-LEVEL``. The mutant model
  is then built from the start on its own threads. In the first try, with
  one run a level on 3 threads, the top's mutant model was verilated only
  12.5 minutes after the start, once the bench model was compiled.
- The unit scripts build their Verilator models side by side, start the
  four-state runs beside the builds and run the models at once, within each
  script's share. The four-state hook keeps each bench's compiled design
  beside its file list, so the runs of a bench compile it once.

Runs
----

Each run is ``env -i HOME=$(mktemp -d) PATH=$PATH make ci THREADS=6`` on a
fresh clone of this branch in ``/var/cache``, with its build folder linked
there, and the RTL of this branch (commit 87f72a5 and later). Release 1.3's
row is that release's CI run, whose steps ran in turn.

=====================  ====================  ==================  ==================
step                   release 1.3, in turn  first try, 0140fca  final, 5a57131
=====================  ====================  ==================  ==================
tools-check            1 s (4)               0 s (1)             0 s (1)
tests/unit/run.sh      188 s (4)             306 s (1)           340 s (1)
function-part          915 s (4)             1,272 s (3)         --
function-top           1,146 s (4)           1,635 s (3)         --
bench-coverage-part    --                    --                  864 s (1)
bench-coverage-top     --                    --                  843 s (1)
mutants-part           --                    --                  980 s (1)
mutants-top            --                    --                  964 s (3)
place-part             12 s (4)              20 s (1)            19 s (1)
placed-check-part      1 s (4)               1 s (1)             1 s (1)
equiv-place-part       13 s (4)              14 s (1)            17 s (1)
floorplan-check-part   1 s (4)               1 s (1)             1 s (1)
synth-top              7 s (4)               7 s (1)             9 s (1)
early-part             129 s (4)             331 s (1)           361 s (1)
early-top              127 s (4)             289 s (1)           220 s (3)
whole run              2,545 s               1,640 s             1,273 s
CPU time (user)        80 min                91 min              96 min
=====================  ====================  ==================  ==================

The figure in parentheses is the step's thread count. The run at commit
5f292b6, which split the function checks but did not yet share out late
threads, took 1,269 s.

In the final run the top's mutants and the partition's bench and coverage
ended between 843 s and 980 s. The partition's early run started at 912 s
on the one thread then free and ended the run. Sign-off gave the same
results as in release 1.3's run::

   PASS  bench        16 of 16 items passed, 835 s
   PASS  coverage     3 of 3 items passed, 840 s
   PASS  mutants      2 of 2 items passed, 961 s
   mutants_percent 96.7, control_mutants_percent 85.0 (top)
   mutants_percent 90.0, control_mutants_percent 95.0 (partition)

The unit step printed 98 passing results, as in release 1.3.

Release 1.4's run
-----------------

``.ci/run`` ran whole, package installation included, as ``env -i
HOME=$(mktemp -d) PATH=$PATH THREADS=6 ./.ci/run`` on a fresh clone of
b6c0656 in ``/work``, whose design, bench, checks and flow are release
1.4's commit 7e3b93e, with its build folder linked into ``/var/cache``. It
ran beside the top's release run of sign-off, at a load average of 3 to
10, and passed in 1,297 s (``ci: all steps took 1291 s on 6 threads``):

=====================  ==================
step                   7e3b93e's files
=====================  ==================
tools-check            0 s (1)
tests/unit/run.sh      314 s (1)
bench-coverage-part    910 s (1)
bench-coverage-top     912 s (1)
mutants-part           1,116 s (1)
mutants-top            1,005 s (3)
place-part             27 s (1)
placed-check-part      1 s (1)
equiv-place-part       14 s (1)
floorplan-check-part   0 s (1)
synth-top              10 s (1)
early-part             326 s (1)
early-top              220 s (3)
whole run              1,297 s
=====================  ==================

Sign-off's ``lock`` passed 3 of 3 items in each of its four runs, since the
locked files were beside this clone. The unit step printed 107 PASS lines.
CI on all 15 threads of an idle machine was again not measured.

Release 1.5's run on all threads
--------------------------------

``.ci/run`` ran whole, package installation included, as ``env -i
HOME=$(mktemp -d) PATH=$PATH ./.ci/run`` on a fresh clone of 85a68c3 in
``/work``, whose design, bench, checks and flow are those of release 1.5's
clean run at 801deab, with its build folder linked into ``/var/cache``.
``THREADS`` was not given, so ``.ci/run`` took all 15 of ``nproc``, and
nothing else ran on the machine (load average 1.7 at the start). It passed
in 802 s (``ci: all steps took 797 s on 15 threads``), under the aim of
20 minutes, with every step, test, run and mutant of release 1.5:

=====================  ==================  ==================
step                   7e3b93e, 6 threads  85a68c3, 15 threads
=====================  ==================  ==================
tools-check            0 s (1)             0 s (1)
tests/unit/run.sh      314 s (1)           335 s (2)
bench-coverage-part    910 s (1)           782 s (2)
bench-coverage-top     912 s (1)           797 s (2)
mutants-part           1,116 s (1)         752 s (2)
mutants-top            1,005 s (3)         761 s (5)
place-part             27 s (1)            17 s (2)
placed-check-part      1 s (1)             1 s (2)
equiv-place-part       14 s (1)            13 s (2)
floorplan-check-part   0 s (1)             1 s (2)
synth-top              10 s (1)            9 s (2)
early-part             326 s (1)           241 s (2)
early-top              220 s (3)           246 s (2)
whole run              1,297 s             802 s
=====================  ==================  ==================

The number in parentheses is the step's threads. The function steps still
set the time: each builds its Verilator models on one core for several
minutes before its runs, so more threads shorten them less than the count
suggests. The top's bench runs now also hold the tests ``unknown_start``,
``window`` and ``fetch_hold``, and its step took 797 s.

Checks seen to fail
-------------------

The scheduler was run on a table with an unknown make target, a step that
needs it and a missing script. It failed the first and the third with
their last log lines, reported the second as not run because its need had
failed, and exited with 1. A TERM signal ended it and the process group of
its running step. The unit scripts failed their four-state runs when
``FOUR_STATE_SIM`` named no file (all 11 of the test logic, the partition's
5 at one seed and the top's ``contention``), and all 35 test logic checks
on a copy of the RTL without ``rtl/test/sfe_tap.sv``.

What was not measured
---------------------

- The runs had 6 threads, not the machine's 15, because other work shared
  the machine. Its load average was 8 to 22 during the final run and 14 to
  20 during the run at 5f292b6, so every build ran slower than in release
  1.3's run. The early runs took 220 s to 361 s here against 127 s to 129 s
  on 4 threads there. CI on all 15 threads was not measured.
- The sign-off command builds a run's bench and coverage models at once even
  at ``-j 1``, so while the models build more processes are busy than
  ``THREADS`` gives.
- ``lock`` was not applicable in the clone, because the folder of locked
  files that sign-off compares with is not beside it. The check takes under
  a second where the folder exists.
- ``.ci/run`` itself, whose package installation needs the network, was not
  run. ``make ci`` was called as it calls it.
- The unit step alone on 4 threads took 215 s after the change against
  221 s before it, on the same loaded machine. At that count each script
  has one or two jobs, so the gain comes only with more threads.
- Other branches change the RTL, and these times are for this branch's RTL.

Release 1.6
-----------

``.ci/run`` on a fresh clone of e75b1a6 (release 1.6's files) with an
empty ``HOME``, on all 15 threads of an otherwise idle machine, passed in
479 s, package installation included; every step and test was kept
(``release_1_6.rst``).

After the revision of the candidate, ``.ci/run`` on a fresh clone of
b1f7138 with an empty ``HOME``, on all 15 threads of an otherwise idle
machine, passed in 619 s, package installation included, with the new
empty-range batch in the bench runs (``release_1_6_faults.rst``). An
earlier run on a fresh clone of df8855b, on 3 threads beside the top's
sign-off, passed in 2,052 s.

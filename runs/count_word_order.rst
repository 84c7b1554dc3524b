Match counts and the column order
=================================

``u_align.count_word`` is the match count of one selection word. The
alignment unit adds the eight words of a page into ``page_count`` and hands
the page's total to the scheduler as ``rate_count``, and the scheduler's
running average of these totals orders the columns of each new group. The
interface specification used to leave that order to timing, so the bench
checked only that each fetch named a live column not yet fetched. With bit 4
of ``count_word`` inverted in the RTL, all twelve runs of release 1.1 passed
(Undecided points of the top's RTL comparison, section Bench runs that
reach the register). No check of the bench depended on any bit of the three
registers.

The rule
--------

The interface specification, section Fetches, now gives the average
(eight times a running average, ``A + m - floor(A/8)``, 0 after ``rst_n``),
the order (increasing ``A``, ties to the lower column) and the points at
which the ports fix it. A group opened at a quiet point has its batch
command taken 16 or more cycles after the last bitmap word of every earlier
group, and its first fetch presented before the last beat of any later
page. A column's average is known at the ports while no two of its pages
have been in flight at once. The order is free for every other group and
for every other column, because the ports show neither the opening of a
group nor the end of a scan, and because two updates of one column whose
last words are taken fewer than three cycles apart lose the earlier one.
Section Shared resources lists that loss, and the specification gives the
update's cycles (read in cycle 5, write in cycle 7, used by groups opened
from cycle 10). The RTL was read for these figures and not changed, and a
probe bound into ``sfe_sched`` in a scratch run of the test showed every
update 6 cycles after the page's last word reached the alignment unit's
second stage, and 9 cycles before the group's last bitmap word.

The bench keeps the averages in ``sfe_bench_pkg`` as each fetch happens,
snapshots them when a batch command is taken at a quiet point, and checks
every fetch of a known column in the groups that qualify. The checks run in
every run. The new test ``order`` runs after ``prune`` in the same run at
both levels (``+test=prune,order``), with a core reset first. It sends 32
batches of one group each, every batch once the one before has finished.
Most choose counts that bring the live columns' averages to one value or one
apart, with the words of each page filled from word 0, even, or at random.
Every fourth batch spreads the averages apart, the sixth of every eight
leaves one or two columns out, and the eighth empties its group after two
pages. Of the pages fetched in the run, 18 matched all 512 rows and 14 none,
the orders took 20 different forms, and the averages reached 2,252.

Faults
------

``tests/bench/run_count_faults.sh`` inverted each bit of the three registers
in turn, in a copy of ``sfe_align.sv``, and ran ``+test=prune,order`` in the
four-state simulator at commit 4b381a8 (4 copies at a time, 22 s). Every
fault failed the run, which stopped at the bench's limit of 20 errors, in 9
to 15 groups each. The first error of each:

============  ======  ===========  ========  ========  ========
register      bit     first error  group     fetched   expected
============  ======  ===========  ========  ========  ========
count_word    0       4,166        0x07000a  0         1
count_word    1       4,947        0x07000f  1         0
count_word    2 to 5  4,707        0x07000f  3         2
count_word    6       5,101        0x07000f  0         2
page_count    0       4,166        0x07000a  0         1
page_count    1       4,834        0x07000f  0         3
page_count    2       4,707        0x07000f  3         2
page_count    3, 4    4,707        0x07000f  1         2
page_count    5       5,792        0x070019  0         3
page_count    6       5,269        0x070014  1         0
page_count    7       4,707        0x07000f  1         2
page_count    8       5,242        0x070014  3         0
page_count    9       5,636        0x070014  1         0
rate_count    0       4,166        0x07000a  0         1
rate_count    1       5,761        0x070019  0         3
rate_count    2       6,294        0x07001e  3         0
rate_count    3       4,707        0x07000f  0         2
rate_count    4, 5    6,048        0x07001e  2         1
rate_count    6       5,361        0x070014  3         2
rate_count    7       5,242        0x070014  2         0
rate_count    8       6,048        0x07001e  2         1
rate_count    9       5,636        0x070014  1         0
============  ======  ===========  ========  ========  ========

The first error for bit 4 of ``count_word`` reads::

   ERROR at cycle 4707: fetch of group 0x07000f names column 3, expected column 2 of the pass-rate order 2301 (averages 571 571 570 570, fetched 0000)

The script ends with ``clean copy pass, 27 of 27 faults caught`` and
``PASS``. Given the edits that invert nothing (``count_word:none``,
``page_count:none``, ``rate_count:none``), it reported all three missed and
ended with ``FAIL``. The top's sign-off plants bit 4 of ``count_word`` as
the fault ``count_word_bit4``, and ``signoff run signoff/sfe_top.toml
--only faults`` gave ``pass count_word_bit4: the command exited with 1 and
printed 'of the pass-rate order'``. The other four entries of that run
failed because their commands need the layout's files, which this tree had
not built.

Bench
-----

``signoff run --only design,bench`` passed all twelve runs at both levels.
The run that holds the test grew from 3,049 to 18,582 cycles, and the
workload's figures did not move (31.74 cycles, window 713.5 to 3,728.5 ns).

=====================================  ========  =======
figure                                 before    after
=====================================  ========  =======
RTL simulation of the runs, top        4.65 s    5.97 s
RTL simulation of the runs, partition  --        3.65 s
the run that holds the test            0.071 s   0.433 s
the same, four-state simulator         0.9 s     4.4 s
=====================================  ========  =======

The partition's figure before the change was not taken.

Groups and fetches checked against the order, on the top's run:

======================  ======  =======
run                     groups  fetches
======================  ======  =======
workload                8       32
widths                  3       3
prune,order             36      126
stalls                  7       21
batches                 5       4
slots                   6       12
resets,tap_reset        54      75
crossing                71      187
bist,bist_resets        18      52
bist_fault              5       16
random, seed 1          2       8
random, seed 2          7       27
======================  ======  =======

The four-state simulator checked 125 fetches in the same run. The cover of
``count_word`` reached 64 of its 65 values in that run (all but 53).

Not run
-------

- Sign-off's ``gatesim``, ``coverage`` and ``mutants`` were not run, and
  this tree holds no netlists. In place of ``gatesim``, ``+test=prune,order``
  passed in sign-off's bench build started with random values in every
  register and in every variable without an initial value, from three
  seeds.
- The faults were planted only in the RTL and run in the four-state
  simulator only. The averages never passed 2,252 of their 4,096, so the
  top bit of ``average`` is never set.

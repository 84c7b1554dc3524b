Hand-off check
==============

The hand-off's first check timed each level from its own files and set the
worst slack of every mode and corner beside the figures of the last whole
sign-off runs (``signoff_final.rst``). These runs used the final stage of
both levels, before the ECO stage existed, through ``make handoff
SIGNED_STAGE=final`` on copies of the databases that sign-off had read. By
then the ECO stage had rewritten the partition's views, so they were written
again from the final database with the views script, and their digests
matched those that the top's sign-off recorded.

Attempts
--------

The first hand-off wrote one constraints file a mode, from a router session
with the slow corner loaded, and the check timed it in the router. Hold
agreed to 0.1 ps everywhere, but setup on port paths did not, and the files
did not read at the typical and fast corners::

   FAIL  slack sfe_top shift slow: hand-off and sign-off differ by more than 5 ps,
         or a figure is missing: 3372.1 3386.4 -14.3 28.4 28.5 -0.0
   FAIL  constraints sfe_top func typical the constraints could not be read:
         Error: sfe_top_func.sdc, 1587 STA-0115

The read error came from ``set_driving_cell``, which the timer writes with
the name of the slow library, and the typical and fast corners have no
library of that name. The second hand-off wrote each file in OpenSTA with
all three corners loaded, which read everywhere. The third wrote one file
for each mode and corner, with that corner alone, so that each names the
reference register that sign-off picks at that corner. Both still missed by
up to 14 ps in the router.

The worst path of the top in shift mode runs from the TAP's ``tdo`` flop to
the ``tdo`` port. Its arrival was the same as in sign-off to 0.1 ps, but its
required time was 14.4 ps earlier, with the same reference register
(``u_tap.busy_held``). The router's timer counts that register's clock
latency lower than sign-off's timer does. The fourth run timed the third
hand-off in OpenSTA, the timer that sign-off runs, and agreed.

Worst setup slack in ps, at the corners with the largest differences:

=========  ======  =======  ========  ===========  ===========  ===========  ===========
level      mode    corner   sign-off  slow file,   all-corner   file a       file a
                                      router       file,        corner,      corner,
                                                   router       router       OpenSTA
=========  ======  =======  ========  ===========  ===========  ===========  ===========
sfe_part   func    fast     255.9     not read     248.4        248.1        256.1
sfe_top    func    slow     43.3      35.3         35.4         36.0         42.0
sfe_top    func    typical  201.8     not read     189.0        189.4        202.2
sfe_top    shift   slow     3386.4    3372.1       3372.2       3372.1       3386.4
=========  ======  =======  ========  ===========  ===========  ===========  ===========

The choice of reference register moved the router's figures by under 1 ps,
so the timer was the cause. The hand-off keeps one file a corner, which
names exactly the register that sign-off names, and the check runs in
OpenSTA. Setup now agrees within 1.4 ps and hold within 0.1 ps in every mode
and corner of both levels, and the check passes. The whole table is in the
integration notes, section Checking the hand-off.

Note that the layout flow times port paths in the router too. Because the
input and output delays both count from the reference register's latency,
the router's port slack can differ from sign-off's by this much in either
direction, better on inputs and worse on outputs.

Seen to fail
------------

The check was run on a copy of the hand-off with the net ``_00001_`` taken
out of the partition's slow parasitics and a line ``source
/opt/signoff/sdc.tcl`` put at the head of the top's ``func`` constraints at
the slow corner. It failed on both, in every mode at the slow corner for the
parasitics::

   FAIL  constraints sfe_top_func_slow: reach outside the hand-off: 1:source /opt/signoff/sdc.tcl
   FAIL  parasitics sfe_part func slow 1 loaded nets unannotated or partly annotated
         {bist_fail\[0\]$_SDFF_PP0_/QN}, 2 drivers without a load
   FAIL  session sfe_part func slow ended with status 1
   ...
   handoff check: 6 items failed, logs in build/handoff-check/bad-logs/check
   FAIL

A first try of this run failed on the constraints alone and did not report
the parasitics, because the check skipped the sessions of a level whose
sign-off report was missing, and a new sign-off run had just emptied the
partition's folder. The sessions are now judged before the report is read,
and the check also fails where the report judged a DEF other than the
hand-off's.

ECO stage
---------

Once both levels' ECO stages were signed off (``grid_and_eco.rst``), ``make
handoff`` collected and checked the hand-off of that stage from the real
build folders, and passed::

   handoff check: sfe_part has 22 of 22 files
   handoff check: sfe_top has 26 of 26 files
   handoff check: 0 items failed, logs in build/handoff-logs/check
   PASS

The partition's ECO changed nothing, so its figures are those above. The
top agreed to 0.0 ps in setup and hold in every mode and corner (func slow:
setup 71.2, hold 35.4; func fast: setup 246.0, hold 3.1). The table is in
the integration notes, section Checking the hand-off.

Not checked
-----------

The check reads the LEF views only for their presence, and times no path
through the top's own timing model, which no sign-off judges either. The
netlist is not held to a digest of sign-off's, which records none, but a
loaded net of the netlist that the parasitics lack fails the annotation
item, and a net of the parasitics that the netlist lacks fails on the
timer's warning as it reads them. That second case was tried in one session
alone, with one net renamed in the partition's slow parasitics, and failed
on ``Warning 1650 ... net bist_addr[0]_renamed not found``.

Aged-hold trials
================

Release 1.2 added to run ``aging`` a phase in which die 3 of every channel
has an aged soft context and a hard one while two other sequences hold both
map buffers, and die 10 has a soft context reported one cycle after die 3's.
A binary search over trials, each from a reset, finds on every channel the
last release of die 3's ``die_ready`` that still lets its hard pick out, which
puts that pick in the cycle in which the hold forms. At that release the
first free buffer was expected to go to die 3. Run after the run's other two
phases, the phase failed on channel 15, and release 1.2 moved it to the front
of the run, where it passed, with the cause not found. Release 1.3 puts it
back after the other phases and finds the cause in the bench, not in the
design.

Failure
-------

On release 1.2's sources with the phase after the other two (seed 1)::

  BENCH FAIL aging: aged hold: ch15 die 10 tag 0426 took the buffer held for
  die 3 tag 0425 (hard pick as the hold formed) (cycle 24908)

Diagnosis
---------

We traced partition 7's scheduler (channel 1 of the partition is channel 15)
and every report taken on ``rpt_*`` through the six trials of that run, with
monitor lines in a copy of the bench that was not committed. The lines below
give the cycle, the aging counter, the tick, the soft head's valid and class
(one-hot, bit 3 is class 3) for dies 3 and 10, the grant, the hold, the map
buffers and the round-robin mask (``after``).

In the judged trial the hard pick of die 3 (grant bit 19) came 11 cycles
before both soft heads reached class 3 at the same tick, and the hold then
went to die 10 (``hold=0400``), the first aged die after die 3 in
round-robin order::

  DBG 21124 cnt=599 sv3=1 sc3=0100 sv10=1 sc10=0100 grant=00080000 hold=0000 busy=11 after=fffffff0
  DBG 21125 cnt=600 sv3=0 sc3=0100 sv10=1 sc10=0100 grant=00000000 hold=0000 busy=11 after=fff00000
  DBG 21135 cnt=610 sv3=1 sc3=1000 sv10=1 sc10=1000 grant=00000000 hold=0000 busy=11 after=fff00000
  DBG 21136 cnt=611 sv3=1 sc3=1000 sv10=1 sc10=1000 grant=00000000 hold=0400 busy=11 after=fff00000

In an earlier trial of the search (offset 17) the same contexts reached class
3 one tick earlier, at counter value 594, and the hold formed on die 3
(``hold=0008``) with the round-robin mask still past the holders::

  DBG 19818 cnt=594 sv3=1 sc3=1000 sv10=1 sc10=1000 grant=00000000 hold=0000 busy=11 after=80000000
  DBG 19819 cnt=595 sv3=1 sc3=1000 sv10=1 sc10=1000 grant=00000000 hold=0008 busy=11 after=80000000

The tick moved because the reports did. Channel 15's report of die 3 was
taken 298, 295, 295, 295 and 297 cycles after the start of the search trials
and 298 in the judged one. It turns ready four cycles after it is taken, on
either side of the tick that the counter, restarted by each reset, gives 300
cycles after the start::

  trial (start)   die 3 taken   pass reports taken from +272 to +299
  17548           +298          4
  18192           +295          3
  18842           +295          1
  19484           +295          3
  20130           +297          3
  20785 (judged)  +298          4

The reports of the odd channels share the link with the pass reports that
answer the hard retries of die 3 on the even channels, whose windows come 72
cycles earlier. Each answer that is due ahead of a report delays it by a
cycle. How many are due depends on the other channels' release offsets, which
the search changes from trial to trial, and on the bench's random read times,
whose random state depends on what ran before. The search thus combined
trials whose holds formed 16 cycles apart, and its boundary put the judged
trial's hard pick ahead of the hold rather than in its cycle.

The design did as the interface says: with both soft heads at class 3, the
hold goes to the first of their dies in round-robin order after the last
pick, which was die 3's hard pick. The bench's fixed expectation (die 3) was
wrong for that trial, and the phase passed in first place only because the
random state there let fewer answers through.

Fix
---

- The phase runs last in run ``aging`` again.
- Its reset repeats until the bench has nothing left from before it, since
  the reads lost at a reset are answered after it.
- The answers to die 3's hard retries are held until the trial's window ends,
  so that the link carries only the trial's own reports until then.
- Every trial checks that its reports of dies 3 and 10 were taken in the same
  cycles, from its start, as in the first trial.
- The die that takes the held buffer comes from the reference model
  (``hold_die``: the first die in round-robin order after the last pick before
  the hold, among the dies with an aged soft context), with the last pick read
  from the model's record of each context's first command. The interface,
  section Scheduling, now states how the hold is decided, including a pick in
  the hold's own cycle.

Result
------

.. list-table::
   :header-rows: 1

   * - bench
     - phase place
     - seed
     - result
   * - release 1.2
     - last
     - 1
     - FAIL, ch15 (above)
   * - release 1.3
     - last
     - 1 to 4
     - PASS, 16 channels, die 3 first on each
   * - release 1.3, copy with the phase first
     - first
     - 1 and 2
     - PASS, offsets and report cycles equal to those of the phase last
   * - release 1.3, copy without the held answers
     - last
     - 1
     - FAIL: ``trials not alike, ch3 report of die 10 taken at +277, in the
       first trial at +278``
   * - release 1.3 on a copy of the RTL with the aged-hold mutant
     - last
     - 1
     - FAIL: ``ch0 die 10 tag 03f9 took the buffer held for die 3 (last pick
       before the hold die 14, hard pick of die 3 as the hold formed)``

With the answers held, channel 15's reports are taken at +294 and +295 in
every trial, the offsets found are the same at seeds 1 to 4 and with the
phase first or last, and on every channel the model gives the hold to die 3
(the last pick before it is the holder on die 14). The mutant is the
partition's survivor of release 1.0 and 1.1, in which any registered pick of
the held die clears the hold. ``make check-hold-mutant`` builds that copy
from release 1.3's sources and must see the run fail.

Not done: the copies with the phase first and without the held answers were
built by hand from release 1.3's sources and are not kept. The mutant catches
on channel 0 (release 1.2's phase caught it on channel 2); whether the
sign-off command's mutation run kills it is shown by the release run.

Twill-RDU interface
===================

Twill-RDU is clocked by ``clk`` alone. Every port is sampled and driven on its
rising edge, and every valid/ready pair transfers a word in a cycle where both
are high. Field positions below are bit positions of the named port. Reserved
fields are driven as zero and ignored on input.

The top level is ``twill_rdu``. It contains eight copies of the partition
``rdu_part`` (``u_part0`` to ``u_part7``); part p serves channels 2p and 2p+1.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock, 900 MHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 136
     - scan chains: 0 to 7 are the spine's own, and 8 + 16p + c is chain c of
       part p, since no chain crosses a level
   * - ``rpt_valid``, ``rpt_ready``
     - in, out
     - 1
     - north ingress handshake
   * - ``rpt_data``
     - in
     - 128
     - report or configuration packet
   * - ``rpt_reject_valid``
     - out
     - 1
     - a report is returned, one cycle per reject, no ready
   * - ``rpt_reject_data``
     - out
     - 28
     - returned report, see below
   * - ``egr_valid``, ``egr_ready``
     - out, in
     - 1
     - south egress handshake
   * - ``egr_data``
     - out
     - 128
     - soft map beat
   * - ``egr_first``, ``egr_last``
     - out
     - 1
     - first and last beat of a map
   * - ``egr_tag``
     - out
     - 16
     - command tag of the map's context, held on every beat of the map
   * - ``egr_channel``, ``egr_die``
     - out
     - 4, 4
     - channel and die of the map, held on every beat of the map
   * - ``chN_cmd_valid``, ``chN_cmd_ready``
     - out, in
     - 1
     - sense command handshake, N = 0 to 15
   * - ``chN_cmd_data``
     - out
     - 64
     - sense command
   * - ``chN_sense_valid``
     - in
     - 1
     - soft sense data beat, no ready
   * - ``chN_sense_data``
     - in
     - 32
     - soft sense data
   * - ``chN_die_ready``
     - in
     - 16
     - ready/busy of each die of the channel, 1 = ready
   * - ``chN_sense_idle``
     - in
     - 1
     - the sequencer has no soft sense data outstanding

Channels 0 to 7 are on the west edge and 8 to 15 on the east edge, in order
from the south. Every top-level port except ``clk`` and ``rst_n`` is
synchronous to ``clk``. On ``chN_cmd_*`` and ``egr_*`` the block holds valid and data
unchanged from the cycle valid rises until the transfer. Only a reset ends
them without a transfer (see Reset).

Partition ports
---------------

The partition has the channel ports of its two channels with N = 0 (even
channel 2p) and N = 1 (odd channel 2p+1), with the widths above. Its spine-side
ports are:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset (active low) from the spine
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan
   * - ``bc_valid``
     - in
     - 1
     - a report for this partition, or a partition configuration packet
   * - ``bc_data``
     - in
     - 128
     - the packet, in the format of ``rpt_data``; in a report, bit 57 is
       set when the channel's bit of ``CHANNEL_ENABLE`` is clear
   * - ``rej_valid``, ``rej_data``
     - out
     - 1, 28
     - reject, in the format of ``rpt_reject_data``
   * - ``egr_valid``, ``egr_ready``
     - out, in
     - 1
     - map stream to the spine
   * - ``egr_data``
     - out
     - 128
     - map beat
   * - ``egr_first``, ``egr_last``
     - out
     - 1
     - first and last beat of a map
   * - ``egr_tag``, ``egr_die``
     - out
     - 16, 4
     - tag and die of the map, held on every beat of the map
   * - ``egr_channel``
     - out
     - 1
     - 0 for the even channel, 1 for the odd one, held on every beat of the
       map
   * - ``init_done``
     - out
     - 1
     - the shift-history clearing sweep has finished since reset

Every spine-side port is registered inside the partition. ``bc_valid`` has no
ready: a partition takes one packet in every cycle. The partition's ``rst_n``
is synchronous. Its outputs are low from the first edge that samples
``rst_n`` low, and ``init_done`` rises 256 cycles after ``rst_n`` rises (as
built), once the shift-history sweep has finished. A reject on ``rej_valid``
follows its packet's ``bc_valid`` by at most 6 cycles, because the spine sizes
its reject FIFO for that bound.

Packets on ``rpt_data``
-----------------------

Bits 127:126 give the kind: ``00`` failure report, ``01`` pass report, ``10``
configuration write, ``11`` reserved.

.. list-table:: Report (kinds 00 and 01)
   :header-rows: 1

   * - bits
     - field
   * - 125:110
     - command tag
   * - 109:106
     - channel (0 to 15)
   * - 105:102
     - die within the channel (0 to 15)
   * - 101:88
     - block (bits 101:99 are the block zone)
   * - 87:76
     - page
   * - 75:64
     - syndrome weight
   * - 63:58
     - last retry step, the retry-table index of the read that was decoded
   * - 57:0
     - reserved

.. list-table:: Configuration write (kind 10)
   :header-rows: 1

   * - bits
     - field
   * - 119:112
     - register address; bit 119 set addresses the spine, clear the partitions
   * - 31:0
     - register data

A configuration write to the partitions reaches all eight. A write to an
address with no register is ignored.

Returned reports
----------------

.. list-table:: ``rpt_reject_data``
   :header-rows: 1

   * - bits
     - field
   * - 27:26
     - reason: ``00`` no free context for the die, ``01`` report not expected
       by its context, ``10`` channel disabled and no open context matches
       the report, ``11`` reserved packet kind
   * - 25:24
     - packet kind
   * - 23:8
     - command tag
   * - 7:4
     - channel
   * - 3:0
     - die

Every accepted report leaves either its effect or exactly one reject. A
configuration write is never rejected. A packet of the reserved kind is
returned with reason ``11``, whatever ``CHANNEL_ENABLE`` holds, and with its
tag, channel and die read from the report's positions.

The order of rejects is free. The spine's own returns (reason ``11``) can
pass those of the partitions, and rejects of partitions in different rows can
pass each other, so each reject names its kind, tag, channel and die.

Sense commands
--------------

.. list-table:: ``chN_cmd_data``
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - kind: ``00`` hard retry, ``01`` soft sense
   * - 61:46
     - command tag
   * - 45:42
     - die
   * - 41:28
     - block
   * - 27:16
     - page
   * - 15:10
     - retry step (voltage-shift index)
   * - 9:4
     - soft-sense offset, two's complement, zero for a hard retry
   * - 3:1
     - sense index within the soft sequence, zero for a hard retry
   * - 0
     - last sense of the soft sequence, zero for a hard retry

The channel sequencer presents on ``chN_sense_*`` the data of soft senses
only, in the order in which it accepted their commands, 1024 beats a sense.
It runs the commands of one die in the order it accepted them, and drives a
die's ``die_ready`` low only for this block's commands or while the die is
busy with other work before a command is accepted. ``chN_sense_idle`` is high
only in a cycle with no sense beat, and only when every soft command it has
accepted has delivered all its data.
Data of hard retries go to the hard decoder by the channel's own path.

Soft maps
---------

A soft sequence of S senses (S from the ``SOFT`` register, 3 to 7) senses the
same page at offsets ``(k - floor(S/2)) * DELTA`` for k = 0 to S-1, in rising
order. Beat j of a sense carries codeword bits 32j+31 to 32j. A map holds one
bit per codeword bit, and is built as the senses arrive:

.. list-table::
   :header-rows: 1

   * - sense
     - map bit after it
   * - first (k = 0)
     - the sensed bit
   * - middle
     - map AND sensed bit
   * - last (k = S-1)
     - map XOR sensed bit

A cell's read value rises with the read voltage, so for a well-behaved cell
the senses read ``0..01..1``, and the map bit is 1 exactly when the senses
disagree (a weak bit) and 0 when they all agree. For S = 3:

.. list-table::
   :header-rows: 1

   * - senses (k = 0, 1, 2)
     - 000
     - 001
     - 011
     - 111
     - 010
     - 100
     - 101
     - 110
   * - map bit
     - 0
     - 1
     - 1
     - 0
     - 0
     - 0
     - 1
     - 1

The last four are not monotonic, and the soft decoder takes them as they are.
Egress beat w of a map carries codeword bits 128w+127 to 128w. A map leaves
as 256 consecutive beats with ``egr_first`` on beat 0 and ``egr_last`` on
beat 255, and maps are never interleaved on ``egr_*``.

A map is finished when the last sense-data beat of its soft sequence has been
taken at its channel's port. For every pattern of ``egr_ready``, the order and
the wait of finished maps are bounded as follows:

- Within a channel, maps leave in the order in which they finished. The order
  of maps of different channels is free.
- Between the finish of a map and its ``egr_first`` beat, at most 35 other
  maps start on ``egr_*`` for a map of partitions 0, 1, 4 and 5 (channels 0 to
  3 and 8 to 11), and at most 125 for a map of partitions 2, 3, 6 and 7
  (channels 4 to 7 and 12 to 15), which reach the south end through the middle
  station.

The bound is counted in maps because the time each map takes depends on
``egr_ready``. It follows from three arbiters, each of which takes whole maps
round robin and books its next map while the current one streams:

- The partition picks its next map when the last word of the map it is
  reading is read. At the finish it may be reading a map whose first beat has
  not yet reached ``egr_*``. After that map come at most the older map of the
  finished map's channel and one map of the other channel, since the partition
  alternates between its channels whenever both have a map waiting. A finished
  map therefore follows at most three maps of its own partition, so four gaps
  lie between the finish and its own first beat.
- A round-robin arbiter of N sources whose source has its first beat waiting
  starts at most N - 1 other maps before it. The first beat of a partition's
  next map arrives a few cycles after its last map ends, and the map booked in
  that time comes on top, so N other maps can start in each gap.
- The south arbiter has eight positions. For partitions 0, 1, 4 and 5 a gap
  therefore holds at most 8 maps, which gives 3 + 4 x 8 = 35.
- The middle station has four positions, so between two maps of one of its
  partitions it sends at most 4 maps of the others, and a map may already be
  in the chain at the finish. At the south end the chain takes the turn of any
  station partition that has a map waiting, and between two chain maps at most
  1 + 4 = 5 maps of partitions 0, 1, 4 and 5 start. A gap thus holds at most
  4 + 5 x 5 = 29 maps, and the first gap one chain map and five locals more,
  which gives 3 + 35 + 3 x 29 = 125.

While the soft decoder holds ``egr_ready`` high, ``egr_*`` carries a beat in
every cycle, so the first beat of a finished map leaves within 36 x 256 =
9,216 cycles (126 x 256 = 32,256 for partitions 2, 3, 6 and 7) plus the
pipeline latency. That latency runs from the edge that takes the map's last
sense beat to the edge after which ``egr_first`` is high, with egress idle.
It is at most 5 cycles at the partition's ports, 9 at the top's for
partitions 0, 1, 4 and 5 and 12 at the top's for partitions 2, 3, 6 and 7,
one per edge that the map's first beat, or the state that starts it, passes:

- In the partition, after the sense input register takes the last beat, the
  lane assembly is combinational and one edge each writes the last word and
  registers the map's finish, marks the buffer full, starts the egress read,
  reads the first word and loads the egress register: 5.
- At the south end, one edge each writes the receive buffer, books the map in
  the arbiter, writes the skid FIFO and loads the port register: 4 more.
- Through the middle station, one edge each writes its receive buffer, books
  the map in its arbiter and loads the chain register, and the chain FIFO at
  the south end adds one before the south end's arbiter, skid FIFO and port
  register: 7 more.

Where the arbiter's last map came from the same source, it needs no booking
edge and the map starts one cycle earlier at that arbiter.

Registers
---------

Registers are written by configuration packets only and take effect for every
packet that follows the write on ``rpt_data``. A context takes ``SENSES`` and ``DELTA`` when
its report is handled, so a later write does not change a context that is
already ready. A new ``AGING`` period applies from the write on.

.. list-table:: Partition registers
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``RETRY``
     - 5:0 ``DEFAULT_STEP``, 13:8 ``LAST_STEP``
     - 0, 63
     - first step with no shift history; last index of the retry table
   * - 0x01
     - ``SOFT``
     - 3:0 ``MAX_HARD``, 15:4 ``SOFT_WEIGHT``, 18:16 ``SENSES``, 22:20 ``DELTA``
     - 8, 0xFFF, 3, 2
     - hard retries before a soft sequence; syndrome weight at or above which
       a failure goes to soft sensing; senses a soft sequence (values below 3
       are taken as 3); offset step
   * - 0x02
     - ``AGING``
     - 3:0 ``AGING_SHIFT``
     - 4
     - a waiting context rises one aging class every 2^(AGING_SHIFT+4) cycles

.. list-table:: Spine registers
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x80
     - ``CHANNEL_ENABLE``
     - 15:0
     - 0xFFFF
     - a report of a disabled channel that matches no open context of its
       die is returned with reason ``10``

Writes that meet open contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A context is in one of four states: ready (waiting for a pick), in a soft
sequence (its die reserved, senses under way), waiting for its report (a hard
retry's command was sent), or closed. A soft sequence closes its context at
the last beat of its last sense, so a map in a buffer or on its way to
``egr_*`` has no context left. A write takes effect for every packet that
follows it on ``rpt_data`` and for none ahead of it, in every case below: the
partition reads its registers in the same cycle as it handles a report, and
the spine reads ``CHANNEL_ENABLE`` in the same cycle as it decodes a report
and passes its bit to the partition with the report.
A context keeps what it took when its report was handled (step, hard or soft,
``SENSES``, ``DELTA`` and its retry count), so a write changes a context only
at its next report.

.. list-table:: A write, by the state of the context it meets
   :header-rows: 1

   * - register
     - ready, or in a soft sequence
     - waiting for its report
   * - ``DEFAULT_STEP``
     - no change
     - no change; read only when a first failure opens a context
   * - ``LAST_STEP``
     - no change: its command goes at the step it holds, even above the new
       value
     - on a failure report, a last retry step at or above the new value
       gives step = ``LAST_STEP`` and a soft sequence, whatever the count and
       weight; a pass frees it and writes its step to the shift history, as
       always
   * - ``MAX_HARD``
     - no change
     - on a failure report the retry count (retries so far, this one
       included, held at 15) is compared with the new value: at or above it
       the context goes soft. Written at or below a waiting context's count,
       the next failure report sends it to soft sensing. Written as 0, every
       retry goes soft, and a first failure is hard or soft by weight alone
   * - ``SOFT_WEIGHT``
     - no change
     - the failure report's weight is compared with the new value
   * - ``SENSES``, ``DELTA``
     - no change: a soft sequence sends the senses it took
     - taken from the failure report that makes it ready again
   * - ``AGING_SHIFT``
     - a ready context keeps its class and rises at the new period; the
       counter runs on, so the first tick after the write comes 1 to
       2^(AGING_SHIFT+4) cycles after it, at the new value
     - no change; its class starts at 0 when it is ready again
   * - ``CHANNEL_ENABLE``
     - no change: its command, its senses and its map go out as usual
     - no change: its report is handled as usual, whatever the bit holds

A report of a disabled channel that matches an open context of its die, by
tag, is handled as if the channel were enabled: a pass frees a waiting
context, a failure makes it ready again, and a report that the context does
not expect is returned with reason ``01``. Every other report of a disabled
channel, one that would open a context or a pass that matches none, is
returned with reason ``10`` and has no other effect: it opens no context and
writes no shift-history entry. So no write of ``CHANNEL_ENABLE`` keeps a
context from closing. Ready contexts of a disabled channel are picked, soft
sequences run to their end, and maps leave on ``egr_*`` as usual.

Contexts
--------

A partition holds ``CONTEXTS`` contexts (64 to 128), ``CONTEXTS/32`` for each
of its 32 dies (die d of the odd channel is partition die 16+d). A context is
found by die and command tag.

.. list-table:: Report handling, in the order of the packets
   :header-rows: 1

   * - report
     - context with the same die and tag
     - outcome
   * - failure
     - none, and the die has a free context
     - allocate it; step from the shift history of (die, zone) if valid, else
       ``DEFAULT_STEP``; hard retries 0; soft if the syndrome weight is at or
       above ``SOFT_WEIGHT``, else hard; the context becomes ready
   * - failure
     - none, and no free context
     - reject, reason ``00``
   * - failure
     - waiting for its report
     - block and page from the report; hard retries + 1; if the last retry
       step is below ``LAST_STEP``, step = last retry step + 1, and soft if
       that count reaches ``MAX_HARD`` or the weight is at or above
       ``SOFT_WEIGHT``, else hard; at or after ``LAST_STEP``, step =
       ``LAST_STEP`` and soft; ready again
   * - pass
     - waiting for its report
     - free the context; write the report's last retry step to the shift
       history of (die, zone)
   * - pass
     - none
     - write the shift history only
   * - either
     - ready, or in a soft sequence
     - reject, reason ``01``; the context is unchanged

A report whose matching context is picked in the same cycle is therefore
rejected, because the context was ready when the report was checked.

A context therefore never wraps to step 0. Once the retry table is exhausted
its next command starts a soft sequence centred on ``LAST_STEP``, whatever its
count and weight, and the count goes on counting. With ``LAST_STEP`` = 10,
``MAX_HARD`` = 8, light weights and a shift-history step of 8, the hard
commands go to steps 8, 9 and 10, and the soft sequence follows at step 10
on the third failure report for the waiting context. (Release 1.0 wrapped to
step 0 and walked the table again until the count reached ``MAX_HARD``.)

A first failure takes its step from the shift history or ``DEFAULT_STEP`` as
it stands, even above ``LAST_STEP``, which happens when ``LAST_STEP`` is
written lower than a stored entry or than ``DEFAULT_STEP``. The command is
hard or soft by weight alone, as for any first failure. A shift-history entry
is a step at which that die and zone last passed, so it remains the best first
guess, and the step written by the firmware is not second-guessed. If that
read fails too, its last retry step is at or after ``LAST_STEP``, so the
context goes to a soft sequence at ``LAST_STEP`` on that report.

The shift history is cleared (no entry valid) by a sweep of 256 cycles after
every reset. A first failure reads the entry as left by every earlier report
on the link, including a pass report in the cycle just before it.

Scheduling
----------

A die of the partition is eligible for a pick when it is not reserved, its
registered ``die_ready`` is high, its channel's command queue has a free
credit and no soft continuation is pending on that channel, and it has a ready
context that may go: a hard head always, a soft head only while its channel
has a free map buffer. A channel takes no pick at all, hard or soft, until
it has seen ``chN_sense_idle`` high after a reset.

Each die has two heads, its oldest ready hard context and its oldest ready
soft one. Every cycle the scheduler picks at most one die: the eligible head
of the highest aging class, and among equal classes the next die after the
last one picked, in round-robin order. Where both heads of the picked die are
eligible, the higher class goes, and the older one among equals. The pick reserves the die, takes a map
buffer for a soft head, and sends the context's first command. A ready
context rises one aging class (0 to 3) at each tick of a free-running aging
counter with a period of 2^(AGING_SHIFT+4) cycles, so its first rise comes 1
to 2^(AGING_SHIFT+4) cycles after it turns ready.

Where a soft head of class 3 finds no free map buffer, its channel's next free
buffer is held for that die, and until that soft head is picked the die takes
no hard pick. While the held die could take the buffer, that is while its
registered ``die_ready`` is high or the block reserves it, no other die of
the channel takes a soft pick. While the held die is busy with other work,
its registered ``die_ready`` low and no reservation of the block on it, the
other dies' soft heads of the channel may take free buffers as usual, and
the hold stays for the next free buffer. A channel has one such hold at a
time, and dies waiting for it take it in round-robin order.

The aged-soft hold of a channel is decided in the cycle in which a soft head
of class 3 first finds no free buffer, from the last pick before that cycle:
a pick in the same cycle, a hard pick of the held die included, neither
moves it nor clears it. Where several soft heads of class 3 wait, the hold
goes to the first of their dies in round-robin order after the last picked
die, and a soft head older than the others by at least one aging period
reaches class 3 alone and takes it.

A hard retry reserves its die until its command has been accepted on the
channel and the registered ``die_ready`` of the die has then been seen low.
The low must be sampled at an edge after the one that accepts the command: a
low sampled at the accepting edge does not count.
The sequencer must drive ``die_ready`` low within 16 cycles of accepting a
hard command and hold it low for at least two cycles. While a die is reserved by a soft
sequence its ``die_ready`` is ignored. A soft sequence
reserves its die until the last beat of its last sense is merged; at that
beat the die is released and the context is freed. The die can be picked
again in the cycle after its release, at the earliest.

The context of a soft sequence is freed when its map is complete. Upstream
counts it as closed when the last beat of its map has been transferred on
``egr_*``. A map buffer is free for a new soft pick once the last word of its
map has been read from it, up to three beats before that beat leaves the
partition: the partition's egress register and skid buffer can still hold
beats 253 to 255 of the map while its ``egr_ready`` is low, so a soft pick of
the channel can come before they leave. The spine's egress stages and FIFO
hold further beats on their way to ``egr_*``.

Each channel has a command queue of four entries. A soft sequence sends its S
commands in order; its commands after the first take the channel's credits
ahead of new picks.

Reset
-----

``rst_n`` must be held low for at least 8 cycles of a running clock. The
outputs named below are low from the fifth rising edge after ``rst_n`` falls,
counting the first edge that samples it low as the first (two synchronizer
stages, two stages of reset pipeline to the partitions, and the output
register). Before the first reset they are unknown.
A report accepted in the last 16 cycles before ``rst_n`` falls may be lost
without a reject.
``rst_n`` is synchronized in the spine and reaches the partitions through the
spine's pipeline. While the block is in reset, and until every partition has
finished its shift-history sweep, ``rpt_ready`` is low; ``chN_cmd_valid``,
``rpt_reject_valid`` and ``egr_valid`` are low; and sense beats are dropped.
``rpt_ready`` rises 264 cycles after ``rst_n`` rises (as built).
At a reset, ``egr_valid`` and ``chN_cmd_valid`` can fall without a transfer.
A map in transfer is abandoned and never sends ``egr_last``, and a command
that has not been accepted is withdrawn. A soft decoder that is not reset
with the block must therefore drop a map without ``egr_last`` when the next
``egr_first`` comes.
A reset clears every context, reservation, queue and map buffer. After reset,
a channel drops its sense beats and takes no pick until its
``chN_sense_idle`` has been seen high, since the sequencer is not reset with
the block and may still return data of soft senses sent before the reset, and
a hard command could otherwise reach a die that still has such senses queued.
Upstream counts every open read as closed at a reset. A failure decoded after
the reset for a read whose context was lost is a first failure, and its step
comes from the shift history. The 256-cycle sweep outlasts the 16-cycle bound
on ``die_ready`` after a hard command, so every hard command accepted before
the reset has started before the first pick after it.

Timing at the ports
-------------------

Latency: a failure report accepted on ``rpt_*`` for an idle die of a free
channel, with an empty report queue and no older eligible context in its
partition, gives its command on ``chN_cmd_*`` at most 14 cycles later,
counted from the edge that transfers the report to the edge after which
``chN_cmd_valid`` is high with that command (8 as built). The sequencer can
take the command at the next edge at the earliest.

Throughput: the partitions take one packet a cycle. Rejects return up the
spine through small FIFOs at the stations, and where rejects of partitions in
different rows meet at a station, the spine stops the broadcast until the
FIFOs have room again, so that no reject is lost. Only then does the report
queue hold reports. Its SRAMs are single-port, so while it holds reports it
makes one access a cycle, a push or a pop, and with reports arriving at full
rate it alternates a push and a pop, so ``rpt_ready`` is also low in every
other cycle while the queue drains under input.

Rejects: a reject is high on ``rpt_reject_*`` at most 27 cycles after the
edge that transfers its report. Its path takes 12 cycles to the port with an
empty reject FIFO: the ingress register, the decode and station stages to
the partition, at most 6 cycles from ``bc_valid`` to ``rej_valid`` with the
station's return, the FIFO's input register and its port register. The FIFO
at the north end has 16 entries and sends one reject a cycle, and the stop
keeps it from overflowing, so at most 15 rejects wait ahead of one. Paths of
different rows differ in length, so a reject can wait behind those of later
reports. Under full-rate rejects (run ``reject``) at most 12 cycles were
seen. ``rpt_ready`` falls while the
queue has fewer than 16 free entries. A queue that receives nothing drains at
one report a cycle. Egress gives a map beat in every cycle that ``egr_ready`` is
high while a finished map is waiting.

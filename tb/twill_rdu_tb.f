// Run          Findings        Content
// workload     R5              mixed traffic on all 16 channels at saturated egress
// latency      R10             hard reports to idle dies of all 16 channels
// burst        R2 R8 P1 P2 P3  32 dies of one partition, reports to one die in consecutive cycles, then 64
//                              rounds in which one die of every channel, held off by die_ready, has a soft
//                              head at a set aging class and hard heads older or younger than it, so that
//                              every die of every channel is picked at each class and has its soft head in
//                              each slot once; a report for the picked soft context is returned, a reset ends
//                              each round, and last a reset between a soft command and its sense
// reset        R6 R7 R9 P4     reset with sense data in flight, access in the first ready cycle, failure
//                              reports for reads lost at the reset
// config       W1              RETRY, SOFT, AGING and CHANNEL_ENABLE writes in traffic; last, every field written
//                              at once over ready, sensing and waiting contexts, with directed cases for a
//                              lowered LAST_STEP and MAX_HARD, MAX_HARD 0 and disabled channels. On ch3 and
//                              ch9 the reports of waiting contexts and of a retry picked after the write are
//                              handled, the slot freed on ch9 takes a new context once the bit is set again,
//                              and only reports that match no context come back, with reason 10
// backpressure R4 P5           cmd_ready low while eight contexts turn ready on one channel, then long and
//                              random cmd_ready stalls on every channel
// interleave   R3 P2           two soft sequences on every channel fill both map buffers while egress is
//                              held, soft contexts of every other die wait, then the maps drain; last, in the
//                              odd partitions, the second buffer finishes alone and waits while the first one
//                              refills
// reject       R1 R8           full dies, unexpected reports, reject bursts from four rows; then every
//                              context of every die is filled, one report more per die is rejected, and
//                              every context takes a failure and then a pass in shuffled order
// aging        -               on every channel an aged soft context behind hard retries of its own die,
//                              a different die on each channel, while two sequences hold both map buffers;
//                              then die 4 on every channel, with the aged context in each slot; last, with
//                              two sequences holding both map buffers, die 3 with an aged soft context and
//                              a hard one and die 10 with an aged soft context, where alike trials from a
//                              reset find the last die_ready release of die 3 that still lets its hard pick
//                              out as the hold forms, and at that release the first free buffer must go to
//                              the die that the model gives the hold. Then, on one channel of each partition,
//                              die 3 is held while die_ready keeps it busy with other work, die 7 must take
//                              the first buffer that frees, and die 3 the next one ahead of its hard head
// retry_table  -               LAST_STEP written as 10 below stored shift-history entries: a walk from
//                              step 8, light and heavy first failures from an entry of 20 and one from
//                              DEFAULT_STEP 30, each going soft at LAST_STEP on its first failure at or
//                              after it, with no wrap to step 0
// egress_order -               soft sequences on all 16 channels with egr_ready held high; every map leaves
//                              after the earlier finished maps of its channel, and at most 35 other maps
//                              (125 in partitions 2, 3, 6 and 7) start on egr_* between its finish and its
//                              first beat (+egress_maps=N maps, 128 by default)
// egress_backpressure
//              -               the checks of egress_order with two soft sequences on every channel while
//                              egr_ready is random at 25, 50 and 75 percent, then low for 200 to 2000
//                              cycles between highs of 100 to 600, then high with one-cycle gaps while the
//                              last maps drain (+backpressure_maps=N maps a pattern, 8 by default)
// Every run also checks R2 and P6: no second command for a context and step, no command to a reserved
// die or to a die whose die_ready has been low since its release, the oldest ready head of each kind
// first, at most two soft sequences a channel until their maps start on egr_*, valid and data held on
// chN_cmd_* and egr_* until the transfer, outputs low from the fourth edge of a reset, and every die
// released and every slot free at the end, by giving every die CONTEXTS/32 new hard contexts.
model/rdu_model_pkg.sv
tb/twill_rdu_tb.sv

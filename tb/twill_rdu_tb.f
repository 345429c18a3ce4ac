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
// config       -               RETRY, SOFT, AGING and CHANNEL_ENABLE writes in traffic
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
//                              then die 4 on every channel, with the aged context in each slot
// Every run also checks R2 and P6: no second command for a context and step, no command to a reserved
// die or to a die whose die_ready has been low since its release, the oldest ready head of each kind
// first, at most two soft sequences a channel until their maps start on egr_*, valid and data held on
// chN_cmd_* and egr_* until the transfer, outputs low from the fourth edge of a reset, and every die
// released and every slot free at the end, by giving every die CONTEXTS/32 new hard contexts.
model/rdu_model_pkg.sv
tb/twill_rdu_tb.sv

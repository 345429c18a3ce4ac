// Run          Findings  Content
// workload     R5        mixed traffic on all 16 channels at saturated egress
// latency      R10       hard reports to idle dies of all 16 channels
// burst        R2 R8     32 dies of one partition, reports to one die in consecutive cycles
// reset        R6 R7 R9  reset with sense data in flight, access in the first ready cycle
// config       -         RETRY, SOFT, AGING and CHANNEL_ENABLE writes in traffic
// backpressure R4        long and random cmd_ready stalls on every channel
// interleave   R3        two soft sequences on each of two channels
// reject       R1 R8     full dies, unexpected reports, reject bursts from four rows
// aging        -         aged soft context behind hard retries of its own die
// Every run also checks R2: no second command for a context and step, no command
// to a reserved die, and every die released and every slot free at the end.
model/rdu_model_pkg.sv
tb/twill_rdu_tb.sv

# Time-outs of the test command, which checks the sources and the placed design only
# Its checks finished within the plain time-outs when nothing else ran beside them, and are given half
# as much again for the flow that runs beside them. The mutant check's proofs of its survivors need
# more memory than the machine has and may run until their time-out; a proof that has not ended
# leaves its mutant a survivor, so the shorter time-out changes no verdict for the better, and it
# bounds the test command's time.
patience = 1.5

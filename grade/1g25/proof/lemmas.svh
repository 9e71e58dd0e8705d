// facts about B0 that the equivalence step assumes, each asserted from reset
// by the invariant run
`define LEMMA_READ_AFTER_SWEEP(merge, context) \
  (!merge.delay_valid_q[3] || context.sweep_done_q)
`define LEMMA_WHOLE_GROUPS(merge) \
  (!(merge.r1_valid_q && merge.r1_good_q && !merge.r1_eop_q) \
   || (merge.r1_bytes_q[2:0] == 3'd0 && merge.r1_start_bytes_q[2:0] == 3'd0))

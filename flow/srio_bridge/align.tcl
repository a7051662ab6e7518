# =============================================================================
# align.tcl : srio_bridge settings of the tap alignment stage
# =============================================================================
# Sourced by flow/lib/align.tcl. Times in ns at ss unless said otherwise,
# slacks by the closing round's extraction, whose worst setup slack came
# within 0.02 ns of sign-off's (run r49).

set align_clock        clk_link
# The clock stage's pad buffers and this stage's own
set align_pad_pattern  {*_pad[0-9]*}
set align_pad_own      {*_align[0-9]*}
set align_pad_buffer   sky130_fd_sc_hd__clkbuf_4
# Latest sink aimed at: this, or the latest tap without a pad buffer if
# that is later. A tap moves in while its latest sink is more than the
# tolerance past the target.
set align_target       3.45
set align_tolerance    0.05
# No tap is moved earlier than this before the target (skew)
set align_skew         0.70
# Delay of the one pad buffer ahead of a tap and of each further one, and
# the share of it at ff
set align_pad_first    0.40
set align_pad_step     0.25
set align_fast_ratio   0.45
# Setup slack, at ss, and hold slack, at ff, that no move may leave on a
# path that the tap launches or captures
set align_setup_guard  0.05
set align_hold_guard   0.0
# Hold margin of the repair after the moves, half the closing round's, so
# that it acts where a move took hold below it and not on the paths that the
# closing round left between the two
set align_hold_margin  0.05
# Useful skew: a tap moves where the worse of the setup slacks that its
# sinks capture and launch is below this and the other side is better by
# more than two pad buffers
set align_setup_goal   0.75
set align_max_pads     8
# Rounds of measuring, moving and routing again. Each routes the clock
# trunks and about 800 nets on worker edges afresh.
set align_rounds       2

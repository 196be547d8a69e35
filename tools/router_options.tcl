# The router's own options, which the layout scripts take through these variables. Another
# tool set leaves them empty.

# Hold repair pads only the endpoints that miss the margin. By default the router also keeps
# slack in hand at endpoints that meet it narrowly, about their clock skew, which r21's hold
# buffers showed: only 98 of 894 register-to-register buffers sat on paths that missed the
# margin without them. The margins are measured against sign-off instead.
set hold_repair_options {-hold_missed_only}

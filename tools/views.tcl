# Layout tool's timer settings for the hand-off timing models

# The layout tool times the inputs of a gate that share one net as switching together, and
# sign-off times them one at a time. The skid buffers' output muxes take their select on A1 and
# B1 of an AO332x1, and counted together these added 7.4 ps to the SS model's ready setup.
set_joint_inputs 0

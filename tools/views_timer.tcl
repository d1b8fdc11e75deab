# Timer setting of the hand-off views' sessions
#
# The router's timer takes a gate's inputs that carry one signal as switching together, while the hand-off's flat
# timing takes them one at a time. The views follow flat timing.
set_joint_inputs 0

# inputs of one gate on one net (an A1 and B1 tied together) switch together by default,
# which slows such an arc by up to a tenth; sign-off's timer takes them one by one
set_joint_inputs 0

# Gates that a signal reaches on two inputs are timed input by input, as
# sign-off and a top in OpenSTA time them. By default laypnr takes such inputs
# as switching together, which shortens early arcs by up to 6 ps at SS, and the
# slow view's hold checks came out pessimistic by as much.
set_joint_inputs 0

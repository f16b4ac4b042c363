# Timer settings of the timing models and their check
# Time the inputs of a gate one by one, as OpenSTA does. With laypnr's default, which times
# inputs that carry one signal as switching together, the models asked up to 16.6 ps more input
# hold than OpenSTA, and 10.2 ps more fall hold of reg_req than laypnr's own timing of the block.
set_joint_inputs 0

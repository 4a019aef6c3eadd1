# HOLD CELLS
# The platform bars every cell with xp in its name, the HB delay cells too. They are freed for the
# stages that repair hold, and only there: synthesis and placement keep the platform's list. At the
# partition's tree stage of 23 December (00:18) hold repair still chose BUFx2 for every one of its
# buffers; what cut them from 4,087 to 2,112 was the lower hold margin (flow/gather_way/config.mk).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

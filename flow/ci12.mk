# CI's placement of release 1.2: the settings of the CI variant of
# flow/config.mk on release 1.2's sources.
include flow/base12.mk

export CORNERS = slow
export REMOVE_ABC_BUFFERS = 1
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0

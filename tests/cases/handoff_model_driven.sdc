# The flow constraints as they stand, driving cells included, which a timing model must not be written from.
source flow/constraints/upa_core.flow.sdc

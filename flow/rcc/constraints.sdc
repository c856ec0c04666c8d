# Top flow constraints

# Source the mode file from the checkout, since the flow reads this file from a copy in its results folder.
source $::env(RCC_ROOT)/flow/sdc/rcc_flow.sdc

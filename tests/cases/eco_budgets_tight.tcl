# Port budgets that no layout meets

# Leave 11 ps of the 1111 ps period inside the block on each side
set ingress_input 1100
set dispatch_output 1100

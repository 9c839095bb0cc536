# Sargasso-HSC ECO revision, the specification's port budgets

kind = "block"
kit = "asap7"

# ingress, ECO revision
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.500]

# dispatch, ECO revision
[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.610]

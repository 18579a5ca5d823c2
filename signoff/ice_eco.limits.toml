kind = "block"
kit = "asap7"

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

0,/uncertainty_ns = \[0.05, 0.26\]/s//uncertainty_ns = [0.05, 0.20]/

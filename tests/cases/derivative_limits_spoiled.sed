0,/uncertainty_ns = \[0.05, 0.26\]/s//uncertainty_ns = [0.05, 0.20]/
s/^max = 112.3$/max = 120.0/

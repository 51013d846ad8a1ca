Design area 127 um^2 53% utilization.
SS setup: worst slack 35.20 tns 0.00
SS hold: worst slack 28.90 tns 0.00
FF setup: worst slack 203.10 tns 0.00
FF hold: worst slack 9.40 tns 0.00
[INFO DRT-0199]   Number of violations = 2.
[INFO DRT-0199]   Number of violations = 0.
constraints: every endpoint is constrained
Design area 128 um^2 53% utilization.
SS setup: worst slack 35.20 tns 0.00
SS hold: worst slack 30.20 tns 0.00
FF setup: worst slack 203.10 tns 0.00
FF hold: worst slack 11.10 tns 0.00

# a tenth of the specification's skew and insertion tolerance
set skew_limit 8
set insertion_tolerance 0.005

# SHA-256 of the routed and final DEF of release 1.1, written by make release-hashes
062a325de90995553773ac7c58ac0cfa1f64a8853d42d086f3bfa44b3eaee4fe  7_2_eco_route.def
26995d9d03476e345da849c5fa6915486d18222e0bd1e232b1ab0942099014a1  6_final.def

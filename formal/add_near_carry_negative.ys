# The same model against a reachable property (bit 0 of the loaded value set), which must fail with a counterexample

script formal/add_near_carry.ys :prove
sat -prove near_value[0] 0 -set e2_small_q e2_small_d -verify -show-inputs

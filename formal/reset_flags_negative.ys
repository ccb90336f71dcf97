# The same model with the execution band's reset taken from rst_n a stage early, which must fail with a counterexample

script formal/reset_flags.ys :prove
select -set execute w:reset_execute_n %ci1 t:$dff %i
select -assert-count 1 @execute
rename -enumerate -pattern execute_reset_% @execute
connect -port execute_reset_0 \D rst_n
script formal/reset_flags.ys prove:

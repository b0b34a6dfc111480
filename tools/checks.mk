# Simulator command lines of the project's own checks (scripts/checks.mk). Each is a template whose
# {files}, {top}, {args} and {log} the check drivers fill in.

# Four-state run with the kit's cell models, specify blocks off
check_sim = poppy sim -nospecify --seed 1 -f {files} --top {top} -f {args} > {log} 2>&1

# The same run with net activity as SAIF over a window given in ps, the benches' time precision.
# The run stops at the window's end and then exits 1.
check_activity = poppy sim -nospecify --seed 1 -f {files} --top {top} -f {args} \
	--activity {saif} --activity-scope {scope} --activity-from {from} -timeout {to} > {log} 2>&1

# Descriptor input budget without its clock arrival
# The budget then counts from the clock pin instead of the port registers, so the descriptor inputs time
# differently from the project's constraints.
s/-max \[expr {5\.1 + \$core_late(\$lfe_corner)}\] \$desc_inputs/-max 5.1 $desc_inputs/

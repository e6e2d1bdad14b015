# Cells with five or more signal pins keep one free site on each side
set_placement_padding -masters $rule_padding_masters -left $rule_padding_sites -right $rule_padding_sites

# LOOP BUDGETS
# A register that feeds itself sees any clock offset at both ends, so these loops must meet the loop
# budget with the clocks they have. The budgets guide synthesis and layout only; sign-off times the
# loops against the clock period.
set loop_budget 4.5

# Bank forwarding loop: read data or forwarded result, halving, add and forwarding mux, back into the
# forwarding registers and the registered address compares of the update stage.
set_max_delay $loop_budget \
    -from [get_cells {g_lane*.u_bank.stored_* g_lane*.u_bank.update_* g_lane*.u_bank.previous_* g_lane*.u_bank.older_*}] \
    -to [get_cells {g_lane*.u_bank.previous_lo* g_lane*.u_bank.previous_hi* g_lane*.u_bank.previous_full* g_lane*.u_bank.update_hit_*}]

# Classifier state carried across words
set_max_delay $loop_budget \
    -from [get_cells {u_classifier.current_* u_classifier.tail_* u_classifier.edge_seen*}] \
    -to [get_cells {u_classifier.current_* u_classifier.tail_* u_classifier.edge_seen*}]

# Power accumulator: carry-save error sum and the running power level
set_max_delay $loop_budget \
    -from [get_cells {u_update.error_* u_update.power_*}] \
    -to [get_cells {u_update.error_sum* u_update.error_carry* u_update.power_level*}]

# Divider iteration: carry-save remainder, quotient digits and step count
set_max_delay $loop_budget \
    -from [get_cells {u_update.u_divider.*}] \
    -to [get_cells {u_update.u_divider.rem_* u_update.u_divider.quot_* u_update.u_divider.dividend_bits* u_update.u_divider.steps_left* u_update.u_divider.remainder_negative* u_update.u_divider.state*}]

# ============================================================================
# ccu_1200_shift.sdc   Scan shift mode constraints of the 1.2 GHz grade
# ============================================================================
# Scan shift of the grade runs at 100 MHz from the tester, as in release 1.0,
# with the same ports, budgets, derates and case analysis, so this mode reads
# release 1.0's shift constraints unchanged. Read from the project's root.
# Times in ps, loads in fF.

source constraints/ccu_shift.sdc

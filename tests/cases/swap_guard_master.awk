# swap_guard_master.awk : the first swap names another threshold voltage
# than the one the database carries, as if the swaps had not been applied.
!done && $1 == "usfd_swap" {
  if (sub(/_ASAP7_75t_R$/, "_ASAP7_75t_SL", $3) || sub(/_ASAP7_75t_L$/, "_ASAP7_75t_R", $3)) done = 1
}
{ print }

# Release 1.3 patch on the spare cells

# Each entry names an instance, the function that it takes, and the pins that move with their new nets. A pin left
# out keeps its net, so an unused input of a used spare stays on its cluster's tie. Nets named eco_* are new, each
# driven by the one entry that names it on an output pin. The other nets are release 1.2's, and each was matched
# to its function by random-pattern simulation of release 1.2's routed netlist beside the synthesized release 1.3
# RTL, with registers, ports and memory outputs shared by name.
#
# The new registers of the RTL and the spare flops that hold them:
#   u_match_commit.first_wildcard       spare_c18_flop
#   u_match_commit.hold_before          spare_c52_flop
#   u_control_registers.error_bits[5]   spare_c06_flop
#   u_control_registers.error_bits[6]   spare_c60_flop
#
# Sources in the commit stage
#   _16952_  a post of lane 0 is returned in this cycle; _16953_ is its complement
#   _16955_  a post of lane 1 is returned in this cycle
#   _22838_  lane 1 holds the older operation; net5695 is its complement
#   _12189_  lane 0 does not hold a wildcard post
#   _12121_  lane 1 does not hold a wildcard post
#   _01208_  the hold is clear (QN of the hold register)
# Sources a cycle after the commit
#   _00512_, _00513_  bits 0 and 1 of the returned count, inverted (QN of returns_done)
#   _01237_  no window return (QN of the window error event)
# Sources in the control registers
#   net3345  no write to ERROR in this cycle
#   _00481_, _00482_  bits 5 and 6 of the write data, inverted (QN of the request registers)
#   _14598_  no request is pending, or the core reset; net3030 is its complement
#   _14531_  the request address is not ERROR
#   _14556_  the request address is ID
#   net4987  the core reset; _14595_ is its complement
#   _14600_, _14629_, _14738_, _14757_  next state of read data bits 0, 1, 5 and 6 as release 1.2 forms it

set eco_patch {
  {spare_c18_inv0 "a post of lane 0 is returned, driven again"
    {A _16953_ Y eco_lane0_returned}}
  {spare_c18_nand0 "lane 1 does not hold an older returned post"
    {A _22838_ B _16955_ Y eco_lane0_may_lead}}
  {spare_c18_nand1 "lane 0 holds the first returned post, inverted"
    {A eco_lane0_returned B eco_lane0_may_lead Y eco_lane0_first_n}}
  {spare_c52_nand0 "lane 0 does not hold an older returned post"
    {A net5695 B _16952_ Y eco_lane1_may_lead}}
  {spare_c52_nand1 "lane 1 holds the first returned post, inverted"
    {A _16955_ B eco_lane1_may_lead Y eco_lane1_first_n}}
  {spare_c18_oai22 "first returned post is a wildcard post, next state"
    {A1 eco_lane0_first_n A2 _12189_ B1 eco_lane1_first_n B2 _12121_ Y eco_first_wildcard_next}}
  {spare_c18_flop "first_wildcard register"
    {D eco_first_wildcard_next}}
  {spare_c52_inv0 "hold, next state of hold_before"
    {A _01208_ Y eco_hold_before_next}}
  {spare_c52_flop "hold_before register"
    {D eco_hold_before_next}}

  {spare_c13_nand0 "the window or the hold returned the posts of the last commit"
    {A _01237_ B spare_c52_scan Y eco_window_or_hold}}
  {spare_c13_aoi22 "capacity event: a post returned by a capacity rule in the last commit"
    {A1 _00512_ A2 _00513_ B1 eco_window_or_hold B2 eco_window_or_hold Y eco_capacity_event}}
  {spare_c13_inv0 "capacity event, inverted"
    {A eco_capacity_event Y eco_capacity_event_n}}

  {spare_c06_nor0 "a write of 1 to ERROR bit 5"
    {A net3345 B _00481_ Y eco_error5_clear}}
  {spare_c06_nand0 "bin full event, inverted"
    {A eco_capacity_event B spare_c18_scan Y eco_bin_full_n}}
  {spare_c06_oai22 "ERROR bit 5 set or kept, before reset; A2 tied"
    {A1 eco_bin_full_n B1 spare_c06_scan B2 eco_error5_clear Y eco_error5_kept}}
  {spare_c06_inv0 "ERROR bit 5 set or kept, inverted"
    {A eco_error5_kept Y eco_error5_kept_n}}
  {spare_c06_nor1 "ERROR bit 5, next state"
    {A net4987 B eco_error5_kept_n Y eco_error5_next}}
  {spare_c06_flop "ERROR bit 5 register"
    {D eco_error5_next}}
  {spare_c60_nor0 "a write of 1 to ERROR bit 6"
    {A net3345 B _00482_ Y eco_error6_clear}}
  {spare_c60_oai22 "ERROR bit 6 set or kept, before reset: wildcard list full event or kept"
    {A1 eco_capacity_event_n A2 spare_c18_scan B1 spare_c60_scan B2 eco_error6_clear Y eco_error6_kept}}
  {spare_c60_inv0 "ERROR bit 6 set or kept, inverted"
    {A eco_error6_kept Y eco_error6_kept_n}}
  {spare_c60_nor1 "ERROR bit 6, next state"
    {A net4987 B eco_error6_kept_n Y eco_error6_next}}
  {spare_c60_flop "ERROR bit 6 register"
    {D eco_error6_next}}

  {spare_c17_nor0 "a pending request or the reset, with the address of ERROR"
    {A _14598_ B _14531_ Y eco_error_selected}}
  {spare_c06_nand1 "ERROR is read out of reset, inverted"
    {A eco_error_selected B _14595_ Y eco_error_read_n}}
  {spare_c06_inv1 "read data bit 5 of release 1.2, inverted"
    {A _14738_ Y eco_rdata5_base_n}}
  {spare_c13_oai22 "read data bit 5, next state: adds ERROR bit 5; A2 tied"
    {A1 eco_rdata5_base_n B1 eco_error_read_n B2 spare_c06_scan Y eco_rdata5_next}}
  {spare_c60_inv1 "read data bit 6 of release 1.2, inverted"
    {A _14757_ Y eco_rdata6_base_n}}
  {spare_c17_oai22 "read data bit 6, next state: adds ERROR bit 6; A2 tied"
    {A1 eco_rdata6_base_n B1 eco_error_read_n B2 spare_c60_scan Y eco_rdata6_next}}
  {spare_c60_nand0 "a pending request or the reset, with the address of ID, inverted"
    {A net3030 B _14556_ Y eco_id_read_n}}
  {spare_c60_nand1 "read data bit 0 of release 1.2 outside ID reads, inverted"
    {A _14600_ B eco_id_read_n Y eco_rdata0_kept_n}}
  {spare_c13_inv1 "read data bit 0, next state: bit 0 of the ID revision is 0"
    {A eco_rdata0_kept_n Y eco_rdata0_next}}
  {spare_c13_nor0 "ID is read out of reset"
    {A eco_id_read_n B net4987 Y eco_id_read}}
  {spare_c13_nor1 "read data bit 1, next state, inverted"
    {A _14629_ B eco_id_read Y eco_rdata1_next_n}}
  {spare_c17_inv0 "read data bit 1, next state: bit 1 of the ID revision is 1"
    {A eco_rdata1_next_n Y eco_rdata1_next}}

  {u_control_registers.response_rdata\[0\]$_DFFE_PP_ "read data bit 0 register" {D eco_rdata0_next}}
  {u_control_registers.response_rdata\[1\]$_DFFE_PP_ "read data bit 1 register" {D eco_rdata1_next}}
  {u_control_registers.response_rdata\[5\]$_DFFE_PP_ "read data bit 5 register" {D eco_rdata5_next}}
  {u_control_registers.response_rdata\[6\]$_DFFE_PP_ "read data bit 6 register" {D eco_rdata6_next}}
}

// Lets the reset bench judge the RTL's control registers by name
`define RESET_CHECK_RTL

Known issues
============

Missed targets, failing tests and parts not yet built, each with its reason.

* The requirement that the SRAMs and the PHY take the top and bottom banks is
  not met. They need 138 pins and the top and bottom user banks hold 128, of
  which bank 4 is at 3.3 V and has no PCLK input, so 34 of their pins are in
  banks 7 and 2 at 2.5 V. The arithmetic is in the pin and bank plan.
* The external timing budgets rest on assumed figures (clock insertion, fast
  corner, DELAYF step, board and part timing), because nextpnr treats the
  clock network as ideal and does not time the board. The DELAYF values for
  the SRAM read data and RGMII receive data are unverified until they are
  swept on a board.

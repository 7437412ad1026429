# Kit values that the platform's scripts leave out

# The platform's RC script gives the cuts a tenth of the kit's resistance.
# Sign-off takes the kit's, and on r16 the difference was 10 ps of setup.
proc kit_via_resistance {} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

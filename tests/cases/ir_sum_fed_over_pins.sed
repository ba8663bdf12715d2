s/VDD at the [0-9]* points of power\.sources/VDD over its 88 pin shapes on M5/

# Every third standard cell becomes its SLVT twin.
/^ *[A-Za-z0-9_]+_ASAP7_75t_R [^ ]/ && !/^ *(TAPCELL|FILLER|DECAP)/ {
  if (++cells % 3 == 0) {
    sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ")
  }
}
{ print }

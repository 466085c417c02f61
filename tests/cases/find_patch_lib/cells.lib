/* Hand-written cells for the ECO patch tests: functions only, no timing. */
library (find_patch_cells) {
  delay_model : table_lookup ;
  cell (INVx1_ASAP7_75t_R) {
    area : 1
    pin (A) { direction : input ; }
    pin (Y) {
      direction : output ;
      function : "!A" ;
    }
  }
  cell (BUFx2_ASAP7_75t_R) {
    area : 1
    pin (A) { direction : input ; }
    pin (Y) {
      direction : output ;
      function : "A" ;
    }
  }
  cell (AND2x2_ASAP7_75t_R) {
    area : 1
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (Y) {
      direction : output ;
      function : "(A * B)" ;
    }
  }
  cell (OR2x2_ASAP7_75t_R) {
    area : 1
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (Y) {
      direction : output ;
      function : "(A + B)" ;
    }
  }
  cell (NAND2x1_ASAP7_75t_R) {
    area : 1
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (Y) {
      direction : output ;
      function : "!(A * B)" ;
    }
  }
  cell (NOR2x1_ASAP7_75t_R) {
    area : 1
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (Y) {
      direction : output ;
      function : "!(A + B)" ;
    }
  }
  cell (XOR2x2_ASAP7_75t_R) {
    area : 1
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (Y) {
      direction : output ;
      function : "(A ^ B)" ;
    }
  }
  cell (XNOR2x2_ASAP7_75t_R) {
    area : 1
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (Y) {
      direction : output ;
      function : "!(A ^ B)" ;
    }
  }
  cell (AND4x1_ASAP7_75t_R) {
    area : 1
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (C) { direction : input ; }
    pin (D) { direction : input ; }
    pin (Y) {
      direction : output ;
      function : "A B C D" ;
    }
  }
  cell (TIEHIx1_ASAP7_75t_R) {
    area : 1
    pin (H) {
      direction : output ;
      function : "1" ;
    }
  }
  cell (TIELOx1_ASAP7_75t_R) {
    area : 1
    pin (L) {
      direction : output ;
      function : "0" ;
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN, IQNN) {
      clocked_on : "CLK" ;
      next_state : "!D" ;
    }
    pin (CLK) { direction : input ; clock : true ; }
    pin (D) { direction : input ; }
    pin (QN) { direction : output ; function : "IQN" ; }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQN, IQNN) {
      clocked_on : "CLK" ;
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)" ;
    }
    pin (CLK) { direction : input ; clock : true ; }
    pin (D) { direction : input ; }
    pin (SE) { direction : input ; }
    pin (SI) { direction : input ; }
    pin (QN) { direction : output ; function : "IQN" ; }
  }
}

library (broken) {
  cell (sg13g2_inv_1) {
    area : 5.4432;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (sg13g2_buf_1) {
    area : 7.2576;
    pin (A) direction input;
  }
}

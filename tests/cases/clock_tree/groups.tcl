# One register of the test block is scheduled, so that it leaves the skew
set ::scheduled_groups {
  middle 0 {^mid_reg}
}

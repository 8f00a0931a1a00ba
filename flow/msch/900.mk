# top settings of the 900 MHz grade: none beyond the common ones

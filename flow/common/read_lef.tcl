read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
foreach lef $::macro_lefs {
  read_lef $lef
}

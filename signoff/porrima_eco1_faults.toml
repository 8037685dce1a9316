# OWN CHECKS ON THE ECO'D FINAL

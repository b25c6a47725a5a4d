# BAALBEK-SCD reference model package

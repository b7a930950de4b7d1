/^COMPONENTS /,/^END COMPONENTS/{/^    - spare_way_01_/d}

/* Liberty library that defines no cell */
library (empty) {
  delay_model : table_lookup;
}
